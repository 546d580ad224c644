module crowded ();
  SDFHx1_ASAP7_75t_R state_0 ();
  SDFHx1_ASAP7_75t_R state_1 ();
  NAND2x1_ASAP7_75t_L next_0 ();
  INVx1_ASAP7_75t_SL invert_0 ();
  INVx1_ASAP7_75t_SL invert_1 ();
  INVx1_ASAP7_75t_SL invert_2 ();
  BUFx4_ASAP7_75t_R drive_0 ();
endmodule
