// ----------------------------------------------------------------------------
// scan_shift_bad.v : two chains, the second cut after its first flip-flop
// ----------------------------------------------------------------------------

module scan_shift_bad (clk_core,
    rst_n,
    test_mode,
    scan_en,
    scan_in,
    scan_out);
 input clk_core;
 input rst_n;
 input test_mode;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire chain0_1;
 wire chain0_2;
 wire chain0_3;
 wire chain1_1;
 wire chain1_2;
 wire chain1_3;
 wire stuck;

 SDFHx1_ASAP7_75t_R chain0_stage1 (.CLK(clk_core),
    .D(rst_n),
    .QN(chain0_1),
    .SE(scan_en),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_R chain0_stage2 (.CLK(clk_core),
    .D(rst_n),
    .QN(chain0_2),
    .SE(scan_en),
    .SI(chain0_1));
 SDFHx1_ASAP7_75t_L chain0_stage3 (.CLK(clk_core),
    .D(rst_n),
    .QN(chain0_3),
    .SE(scan_en),
    .SI(chain0_2));
 AND2x2_ASAP7_75t_R scan_out_gate_0 (.A(test_mode),
    .B(chain0_3),
    .Y(scan_out[0]));

 SDFHx1_ASAP7_75t_R chain1_stage1 (.CLK(clk_core),
    .D(rst_n),
    .QN(chain1_1),
    .SE(scan_en),
    .SI(scan_in[1]));
 TIELOx1_ASAP7_75t_R stuck_tie (.L(stuck));
 SDFHx1_ASAP7_75t_R chain1_stage2 (.CLK(clk_core),
    .D(rst_n),
    .QN(chain1_2),
    .SE(scan_en),
    .SI(stuck));
 SDFHx1_ASAP7_75t_SL chain1_stage3 (.CLK(clk_core),
    .D(chain1_1),
    .QN(chain1_3),
    .SE(scan_en),
    .SI(chain1_2));
 AND2x2_ASAP7_75t_R scan_out_gate_1 (.A(test_mode),
    .B(chain1_3),
    .Y(scan_out[1]));
endmodule
