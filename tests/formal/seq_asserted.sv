  // Sequencer lemma, checked

  `define SEQ_CHECK assert
  wire            seq_rst_sync_n = probe_core_rst_sync_n;
  wire            seq_req        = probe_u_seq_req_q;
  wire            seq_next_half  = probe_u_seq_next_half_q;
  wire [7:0]      seq_alloc_tag  = probe_u_seq_alloc_tag_q;
  wire [1:0][7:0] seq_desc_tag   = probe_desc_tag;
