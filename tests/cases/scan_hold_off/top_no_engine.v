module bier_fwd (clk,
    hdr_valid,
    pclk,
    rep_valid,
    scan_en,
    scan_in,
    scan_out);
 input clk;
 input hdr_valid;
 input pclk;
 output rep_valid;
 input scan_en;
 input [2:0] scan_in;
 output [2:0] scan_out;

 wire _000_;
 wire _001_;
 wire _002_;
 wire _003_;
 wire net10;
 wire net11;
 wire net12;
 wire net13;
 wire net14;
 wire net15;
 wire net16;
 wire scan_en_inverted;
 wire scan_en_placed_leaf_net_0;
 wire scan_en_placed_leaf_net_1;
 wire \engine_rep_valid[0] ;
 wire \engine_rep_valid[1] ;
 wire \scan_chain[0] ;
 wire \scan_chain[1] ;
 wire [1:0] scan_engine_out;

 TAPCELL_ASAP7_75t_R TAP_0 ();
 FILLER_ASAP7_75t_R FILLER_0_0 ();
 FILLER_ASAP7_75t_R FILLER_0_1 ();
 BUFx4_ASAP7_75t_R input1 (.A(scan_en),
    .Y(scan_en_placed_leaf_net_0));
 INVx1_ASAP7_75t_L scan_en_split_0 (.A(scan_en_placed_leaf_net_0),
    .Y(scan_en_inverted));
 INVx1_ASAP7_75t_L scan_en_split_1 (.A(scan_en_inverted),
    .Y(scan_en_placed_leaf_net_1));
 BUFx2_ASAP7_75t_R input2 (.A(scan_in[0]),
    .Y(net10));
 BUFx2_ASAP7_75t_R input3 (.A(scan_in[1]),
    .Y(net11));
 BUFx2_ASAP7_75t_R input4 (.A(scan_in[2]),
    .Y(net12));
 HB4xp67_ASAP7_75t_R hold5 (.A(\scan_chain[0] ),
    .Y(net13));
 INVx1_ASAP7_75t_L chain_invert_0 (.A(\scan_chain[1] ),
    .Y(net14));
 INVx1_ASAP7_75t_L chain_invert_1 (.A(net14),
    .Y(net15));
 SDFHx1_ASAP7_75t_L \u_bist_control.fail_q[0]$_SDFF_PN0_  (.CLK(clk),
    .D(_000_),
    .QN(_001_),
    .SE(scan_en_placed_leaf_net_1),
    .SI(scan_engine_out[0]));
 BUFx2_ASAP7_75t_R output6 (.A(_001_),
    .Y(scan_out[0]));
 DLLx1_ASAP7_75t_L scan_lockup_2 (.CLK(clk),
    .D(scan_engine_out[1]),
    .Q(net16));
 BUFx2_ASAP7_75t_R output7 (.A(net16),
    .Y(scan_out[1]));
 SDFHx1_ASAP7_75t_L \apb_ready$_DFF_P_  (.CLK(pclk),
    .D(_002_),
    .QN(_003_),
    .SE(scan_en_placed_leaf_net_0),
    .SI(net12));
 INVx1_ASAP7_75t_L _004_ (.A(_003_),
    .Y(_002_));
 BUFx2_ASAP7_75t_R output8 (.A(_003_),
    .Y(scan_out[2]));
 AND2x2_ASAP7_75t_L _005_ (.A(\engine_rep_valid[0] ),
    .B(\engine_rep_valid[1] ),
    .Y(_000_));
 BUFx2_ASAP7_75t_R output9 (.A(_000_),
    .Y(rep_valid));
endmodule
