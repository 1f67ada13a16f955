  // Ingest lemma

  // Track the ingest's reset and last outputs
  reg       ingest_armed = 1'b0;
  reg       ingest_rst_q = 1'b0;
  reg       ingest_rst_past = 1'b1;
  reg [1:0] ingest_full_past = 2'b00;
  reg [1:0] ingest_release_past = 2'b00;
  reg [1:0][7:0] ingest_tag_past;

  always @(posedge clk) begin
    if (ingest_rst_q) ingest_armed <= 1'b1;
    ingest_rst_q        <= !ingest_rst_sync_n;
    ingest_rst_past     <= ingest_rst_q;
    ingest_full_past    <= ingest_half_full;
    ingest_release_past <= ingest_release_half;
    ingest_tag_past     <= ingest_desc_tag;
  end

  // Check a full half that was neither released nor reset
  always @* begin
    for (int h = 0; h < 2; h++) begin
      if (ingest_armed && !ingest_rst_past && ingest_full_past[h] && !ingest_release_past[h]) begin
        `INGEST_CHECK (ingest_half_full[h]);
        `INGEST_CHECK (ingest_desc_tag[h] == ingest_tag_past[h]);
      end
    end
  end
