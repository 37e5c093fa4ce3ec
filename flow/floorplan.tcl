# Floorplan geometry shared by pins.tcl and macros.tcl, in um from the core's lower-left corner

# lane banks: two columns of abutted banks, half the lanes each, the left one mirrored,
# with the lane pipelines in the channel between their pin edges
set lane_column_x {11.016 53.622}
set lane_column_y 0.0

# parent banks: bank 0 mirrored and bank 1 not, around the parent channel
set parent_bank_x {63.99 130.788}
set parent_bank_y 0.0

# keep-out around every macro, in which the tapcell step cuts the rows too
set macro_halo $::env(MACRO_ROWS_HALO_X)

# Placement in the channels is capped, to leave room for the wires into the banks' pins.
set channel_max_density 70
