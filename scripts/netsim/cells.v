// Sequential cell models for netlist simulation

// These stand in for the kit's flop, latch and clock gate models in Icarus and
// follow the ff, latch and statetable groups of the kit's Liberty.

`timescale 1ns/10ps

// Delay every flop output, so that in the zero-delay netlist a flop behind more
// clock buffers than its neighbour still samples the neighbour's old value
`ifndef NETSIM_CLK_TO_Q
`define NETSIM_CLK_TO_Q 0.1
`endif

// Rising-edge flop with active-low clear
// An unknown clock or clear keeps the output known only where both outcomes agree.
primitive netsim_flop_clear (q, clk, d, clear_n);
  output q;
  reg q;
  input clk, d, clear_n;
  table
  // clk   d  clear_n : q : q+
     ?     ?  0       : ? : 0;
     (01)  0  ?       : ? : 0;
     (01)  1  1       : ? : 1;
     (0x)  0  ?       : 0 : 0;
     (0x)  1  1       : 1 : 1;
     (x1)  0  ?       : 0 : 0;
     (x1)  1  1       : 1 : 1;
     (1x)  0  ?       : 0 : 0;
     (1x)  1  1       : 1 : 1;
     (?0)  ?  ?       : ? : -;
     0     *  ?       : ? : -;
     1     *  ?       : ? : -;
     x     (?0) ?     : 0 : 0;
     x     (?1) 1     : 1 : 1;
     ?     ?  (?1)    : ? : -;
     ?     ?  (?x)    : 0 : 0;
  endtable
endprimitive

// Latch, transparent while gate_n is low
primitive netsim_latch_low (q, gate_n, d);
  output q;
  reg q;
  input gate_n, d;
  table
  // gate_n  d : q : q+
     0       0 : ? : 0;
     0       1 : ? : 1;
     1       ? : ? : -;
     x       0 : 0 : 0;
     x       1 : 1 : 1;
  endtable
endprimitive

// Latch, transparent while gate_n is low, with active-low clear
primitive netsim_latch_low_clear (q, gate_n, d, clear_n);
  output q;
  reg q;
  input gate_n, d, clear_n;
  table
  // gate_n  d  clear_n : q : q+
     ?       ?  0       : ? : 0;
     0       0  ?       : ? : 0;
     0       1  1       : ? : 1;
     1       ?  1       : ? : -;
     1       ?  x       : 0 : 0;
     x       0  ?       : 0 : 0;
     x       1  1       : 1 : 1;
  endtable
endprimitive

// Flops with clear
module sg13g2_dfrbpq_1 (Q, CLK, D, RESET_B);
  output Q;
  input CLK, D, RESET_B;
  netsim_flop_clear #(`NETSIM_CLK_TO_Q) u_state (Q, CLK, D, RESET_B);
endmodule

module sg13g2_dfrbpq_2 (Q, CLK, D, RESET_B);
  output Q;
  input CLK, D, RESET_B;
  netsim_flop_clear #(`NETSIM_CLK_TO_Q) u_state (Q, CLK, D, RESET_B);
endmodule

module sg13g2_dfrbp_1 (Q, Q_N, CLK, D, RESET_B);
  output Q, Q_N;
  input CLK, D, RESET_B;
  netsim_flop_clear #(`NETSIM_CLK_TO_Q) u_state (Q, CLK, D, RESET_B);
  not u_inverse (Q_N, Q);
endmodule

module sg13g2_dfrbp_2 (Q, Q_N, CLK, D, RESET_B);
  output Q, Q_N;
  input CLK, D, RESET_B;
  netsim_flop_clear #(`NETSIM_CLK_TO_Q) u_state (Q, CLK, D, RESET_B);
  not u_inverse (Q_N, Q);
endmodule

// Scan flops with clear, next state (SCE*SCD)+(!SCE*D)
module sg13g2_sdfrbpq_1 (Q, CLK, D, RESET_B, SCD, SCE);
  output Q;
  input CLK, D, RESET_B, SCD, SCE;
  wire data = SCE ? SCD : D;
  netsim_flop_clear #(`NETSIM_CLK_TO_Q) u_state (Q, CLK, data, RESET_B);
endmodule

module sg13g2_sdfrbpq_2 (Q, CLK, D, RESET_B, SCD, SCE);
  output Q;
  input CLK, D, RESET_B, SCD, SCE;
  wire data = SCE ? SCD : D;
  netsim_flop_clear #(`NETSIM_CLK_TO_Q) u_state (Q, CLK, data, RESET_B);
endmodule

module sg13g2_sdfrbp_1 (Q, Q_N, CLK, D, RESET_B, SCD, SCE);
  output Q, Q_N;
  input CLK, D, RESET_B, SCD, SCE;
  wire data = SCE ? SCD : D;
  netsim_flop_clear #(`NETSIM_CLK_TO_Q) u_state (Q, CLK, data, RESET_B);
  not u_inverse (Q_N, Q);
endmodule

module sg13g2_sdfrbp_2 (Q, Q_N, CLK, D, RESET_B, SCD, SCE);
  output Q, Q_N;
  input CLK, D, RESET_B, SCD, SCE;
  wire data = SCE ? SCD : D;
  netsim_flop_clear #(`NETSIM_CLK_TO_Q) u_state (Q, CLK, data, RESET_B);
  not u_inverse (Q_N, Q);
endmodule

// Lockup latch, enable !GATE_N, clear !RESET_B
module sg13g2_dllrq_1 (Q, D, GATE_N, RESET_B);
  output Q;
  input D, GATE_N, RESET_B;
  netsim_latch_low_clear u_state (Q, GATE_N, D, RESET_B);
endmodule

// Clock gate with test enable, latch_posedge_precontrol, GCLK = CLK*int_GATE
module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
  output GCLK;
  input GATE, CLK, SCE;
  wire enable_next;
  wire enable;
  or u_enable (enable_next, GATE, SCE);
  netsim_latch_low u_latch (enable, CLK, enable_next);
  and u_gate (GCLK, CLK, enable);
endmodule

// Bond pad, no function
module bondpad_70x70 (pad);
  inout pad;
endmodule
