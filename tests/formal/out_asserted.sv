  // Output buffer lemma, checked

  `define OUT_CHECK assert
  wire       out_rst         = probe_u_out_rst_q;
  wire       out_grant       = probe_u_out_grant;
  wire [1:0] out_choice      = probe_u_out_choice;
  wire       out_take        = probe_next_take;
  wire [1:0] out_next_region = probe_next_region;
