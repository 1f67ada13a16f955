// Coefficient bank

module coef_bank (
  input  logic        clk,
  input  logic        rst_sync_n,
  input  logic        test_en,

  input  logic        wr_en,
  input  logic [4:0]  wr_addr,
  input  logic [45:0] wr_data,

  input  logic        rd_en,
  input  logic [4:0]  rd_addr,
  output logic [45:0] rd_data
);

  logic rst_q;
  logic access;
  logic gclk;

  // Register the unit reset
  always_ff @(posedge clk) begin
    rst_q <= ~rst_sync_n;
  end

  // Clock the macro only for an access
  assign access = wr_en | rd_en;

  clock_gate u_gate (
    .clk     (clk),
    .en      (access | rst_q),
    .test_en (test_en),
    .gclk    (gclk)
  );

  fakeram_32x46 u_ram (
    .clk     (gclk),
    .ce_in   (access),
    .we_in   (wr_en),
    .addr_in (wr_en ? wr_addr : rd_addr),
    .wd_in   (wr_data),
    .rd_out  (rd_data)
  );

  // Judge the unit's state only once a reset has acted since the test enable
  // was last high: in shift the registers follow no function
  logic checks_q;

  always_ff @(posedge clk) begin
    if (test_en) begin
      checks_q <= 1'b0;
    end else if (rst_q) begin
      checks_q <= 1'b1;
    end
  end

  // Check that ingest never writes the half that is being read
  always_ff @(posedge clk) begin
    if (checks_q && !test_en && !rst_q) begin
      assert (!(wr_en && rd_en));
    end
  end

endmodule
