// Physical-only cells of the netlist, which have no function
module TAPCELL_ASAP7_75t_L;
endmodule

module DECAPx10_ASAP7_75t_L;
endmodule

module DECAPx10_ASAP7_75t_R;
endmodule

module DECAPx10_ASAP7_75t_SL;
endmodule

module DECAPx1_ASAP7_75t_L;
endmodule

module DECAPx1_ASAP7_75t_R;
endmodule

module DECAPx1_ASAP7_75t_SL;
endmodule

module DECAPx2_ASAP7_75t_L;
endmodule

module DECAPx2_ASAP7_75t_R;
endmodule

module DECAPx2_ASAP7_75t_SL;
endmodule

module DECAPx4_ASAP7_75t_L;
endmodule

module DECAPx4_ASAP7_75t_R;
endmodule

module DECAPx4_ASAP7_75t_SL;
endmodule

module DECAPx6_ASAP7_75t_L;
endmodule

module DECAPx6_ASAP7_75t_R;
endmodule

module DECAPx6_ASAP7_75t_SL;
endmodule

module FILLER_ASAP7_75t_L;
endmodule

module FILLER_ASAP7_75t_R;
endmodule

module FILLER_ASAP7_75t_SL;
endmodule

module FILLERxp5_ASAP7_75t_L;
endmodule

module FILLERxp5_ASAP7_75t_R;
endmodule

module FILLERxp5_ASAP7_75t_SL;
endmodule
