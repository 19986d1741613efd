module bier_engine (clk,
    hdr_valid,
    rep_valid,
    scan_en,
    scan_in,
    scan_out);
 input clk;
 input hdr_valid;
 output rep_valid;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire _000_;
 wire _001_;
 wire _002_;
 wire _004_;
 wire _005_;
 wire net1;
 wire net2;
 wire net3;
 wire net4;
 wire scan_en_inverted;
 wire scan_en_leaf_0;
 wire scan_en_leaf_1;
 wire scan_en_gated;

 TAPCELL_ASAP7_75t_L TAP_0 ();
 FILLER_ASAP7_75t_R FILLER_0_0 ();
 FILLER_ASAP7_75t_R FILLER_0_1 ();
 BUFx2_ASAP7_75t_R input1 (.A(scan_en),
    .Y(scan_en_leaf_0));
 INVx1_ASAP7_75t_L scan_en_split_0 (.A(scan_en_leaf_0),
    .Y(scan_en_inverted));
 INVx2_ASAP7_75t_R scan_en_split_1 (.A(scan_en_inverted),
    .Y(scan_en_leaf_1));
 BUFx2_ASAP7_75t_R input2 (.A(scan_in[0]),
    .Y(net1));
 HB4xp67_ASAP7_75t_R hold3 (.A(scan_in[1]),
    .Y(net2));
 SDFHx1_ASAP7_75t_L \hdr_valid_q$_DFF_P_  (.CLK(clk),
    .QN(_000_),
    .D(hdr_valid),
    .SE(scan_en_leaf_0),
    .SI(net1));
 SDFHx1_ASAP7_75t_L \state[0]$_DFF_P_  (.CLK(clk),
    .QN(_001_),
    .D(_004_),
    .SE(scan_en_leaf_0),
    .SI(_000_));
 NAND2x1_ASAP7_75t_L se_gate (.A(scan_en_leaf_1),
    .B(hdr_valid),
    .Y(scan_en_gated));
 SDFHx2_ASAP7_75t_SL \state[1]$_DFF_P_  (.CLK(clk),
    .QN(_002_),
    .D(_000_),
    .SE(scan_en_gated),
    .SI(net2));
 NAND2x1_ASAP7_75t_L _006_ (.A(_001_),
    .B(_002_),
    .Y(_004_));
 INVx1_ASAP7_75t_L _007_ (.A(_004_),
    .Y(_005_));
 BUFx2_ASAP7_75t_R output4 (.A(_005_),
    .Y(rep_valid));
 DLLx1_ASAP7_75t_L scan_lockup_0 (.CLK(clk),
    .D(_001_),
    .Q(net3));
 DLLx1_ASAP7_75t_L scan_lockup_1 (.CLK(clk),
    .D(_002_),
    .Q(net4));
 BUFx2_ASAP7_75t_R output5 (.A(net3),
    .Y(scan_out[0]));
 BUFx2_ASAP7_75t_R output6 (.A(net4),
    .Y(scan_out[1]));
endmodule
