// Physical-only cells of the netlist, which have no function
module TAPCELL_ASAP7_75t_L;
endmodule
