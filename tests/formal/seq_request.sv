  // Sequencer lemma

  // Track the sequencer's reset and the tag shown a cycle before
  reg       seq_rst_q = 1'b0;
  reg       seq_armed = 1'b0;
  reg [7:0] seq_tag_past;

  always @(posedge clk) begin
    if (seq_rst_q) seq_armed <= 1'b1;
    seq_rst_q    <= !seq_rst_sync_n;
    seq_tag_past <= seq_desc_tag[seq_next_half];
  end

  // Check the tag of a pending request
  always @* begin
    if (seq_armed && seq_req) `SEQ_CHECK (seq_alloc_tag == seq_tag_past);
  end
