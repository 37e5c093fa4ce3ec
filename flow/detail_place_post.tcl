# Cells added since the grid was built (port buffers, repair buffers) get their supplies.
global_connect
