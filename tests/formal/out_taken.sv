  // Output buffer lemma

  // Mark each region granted since the last reset
  reg       out_armed = 1'b0;
  reg [3:0] out_granted = 4'b0000;

  always @(posedge clk) begin
    if (out_rst) begin
      out_armed   <= 1'b1;
      out_granted <= 4'b0000;
    end else if (out_grant) begin
      out_granted[out_choice] <= 1'b1;
    end
  end

  // Check the region that egress takes
  always @* begin
    if (out_armed && out_take) `OUT_CHECK (out_granted[out_next_region]);
  end
