// ----------------------------------------------------------------------------
// slvt_share_bad.v : two of five cells in SLVT, physical cells aside
// ----------------------------------------------------------------------------

module slvt_share_bad (a,
    b,
    y);
 input a;
 input b;
 output y;

 wire inverted;
 wire joined;
 wire buffered;

 TAPCELL_ASAP7_75t_SL tap_0 ();
 DECAPx2_ASAP7_75t_SL decap_0 ();
 INVx1_ASAP7_75t_SL input_inverter (.A(a),
    .Y(inverted));
 NAND2x1_ASAP7_75t_SL join_gate (.A(inverted),
    .B(b),
    .Y(joined));
 BUFx2_ASAP7_75t_R first_buffer (.A(joined),
    .Y(buffered));
 BUFx2_ASAP7_75t_L second_buffer (.A(buffered),
    .Y(y));
 TIEHIx1_ASAP7_75t_R spare_tie (.H());
endmodule
