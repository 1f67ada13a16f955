// Output buffer and region allocator

module out_buffer (
  input  logic         clk,
  input  logic         rst_sync_n,
  input  logic         test_en,

  input  logic         alloc_req,
  input  logic         alloc_pair,
  input  logic [7:0]   alloc_tag,
  input  logic [5:0]   alloc_n3,
  input  logic [2:0]   alloc_l,
  input  logic [2:0]   alloc_t,
  input  logic         alloc_last,
  output logic         alloc_gnt,
  output logic [1:0]   alloc_region,

  input  logic         wr_valid,
  input  logic [1:0]   wr_region,
  input  logic [8:0]   wr_offset,
  input  logic [7:0]   wr_column,
  input  logic         wr_zero,
  input  logic [127:0] wr_data,

  output logic         next_ready,
  output logic [1:0]   next_region,
  output logic [7:0]   next_tag,
  output logic [2:0]   next_t,
  output logic [2:0]   next_layers,
  output logic         next_last,
  output logic [8:0]   next_final,
  input  logic         next_take,

  input  logic         rd_en,
  input  logic [1:0]   rd_region,
  input  logic [8:0]   rd_offset,
  input  logic [7:0]   rd_column,
  output logic [127:0] rd_data,
  output logic         rd_zero,

  input  logic         free
);

  // A pair region keeps columns 0 to 84 in the flags of its first macro and the rest in the second
  localparam int FlagColumns = 85;

  typedef struct packed {
    logic [7:0] tag;
    logic [2:0] t;
    logic [2:0] layers;
    logic       last;
    logic       pair;
    logic [8:0] final_offset;
  } region_t;

  logic rst_q;

  logic [3:0]       busy_q;
  logic [3:0]       complete_q;
  logic [3:0][1:0]  order_q;
  logic [2:0]       tail_q;
  logic [2:0]       take_q;
  logic [2:0]       head_q;
  region_t [3:0]    region_q;
  region_t          region_d;
  logic [3:0]       region_gclk;

  logic             found;
  logic [1:0]       choice;
  logic             grant;
  logic [3:0]       grant_mask;
  logic [1:0]       head_region;
  logic [3:0]       free_mask;
  logic             written_last;
  logic             alloc_gnt_q;
  logic [1:0]       alloc_region_q;

  logic [1:0]       write_bank;
  logic [1:0]       read_bank;
  logic [3:0]       write_hit;
  logic [3:0]       read_hit;
  logic [3:0][127:0] bank_data;
  logic [1:0]       read_bank_q;

  logic [1:0]       write_flag_bank;
  logic [6:0]       write_flag_index;
  logic [1:0]       read_flag_bank;
  logic [6:0]       read_flag_index;
  logic [FlagColumns-1:0] zero_flags_q [4];
  logic             rd_zero_q;

  // Register the unit reset
  always_ff @(posedge clk) begin
    rst_q <= ~rst_sync_n;
  end

  // Pick a region, keeping aligned pairs whole where a single macro will do
  always_comb begin
    found  = 1'b0;
    choice = 2'd0;
    if (alloc_pair) begin
      if (busy_q[1:0] == 2'b00) begin
        found  = 1'b1;
        choice = 2'd0;
      end else if (busy_q[3:2] == 2'b00) begin
        found  = 1'b1;
        choice = 2'd2;
      end
    end else begin
      for (int macro = 3; macro >= 0; macro--) begin
        if (!busy_q[macro]) begin
          found  = 1'b1;
          choice = 2'(macro);
        end
      end
      for (int macro = 3; macro >= 0; macro--) begin
        if (!busy_q[macro] && busy_q[macro^1]) begin
          choice = 2'(macro);
        end
      end
    end
  end

  // Grant at most every other cycle, so that the request can fall after a grant
  assign grant      = alloc_req & ~alloc_gnt_q & found & ~rst_q;
  assign grant_mask = (alloc_pair ? 4'b0011 : 4'b0001) << choice;

  // Release the oldest region once egress has sent it
  assign head_region = order_q[head_q[1:0]];
  assign free_mask   = (region_q[head_region].pair ? 4'b0011 : 4'b0001) << head_region;

  // Mark a region complete when its last word is written
  assign written_last = wr_valid & (wr_offset == region_q[wr_region].final_offset);

  always_ff @(posedge clk) begin
    if (rst_q) begin
      busy_q      <= '0;
      complete_q  <= '0;
      tail_q      <= '0;
      take_q      <= '0;
      head_q      <= '0;
      alloc_gnt_q <= 1'b0;
    end else begin
      busy_q      <= (busy_q | (grant ? grant_mask : 4'b0)) & ~(free ? free_mask : 4'b0);
      alloc_gnt_q <= grant;
      for (int macro = 0; macro < 4; macro++) begin
        if ((grant && choice == 2'(macro)) || (free && head_region == 2'(macro))) begin
          complete_q[macro] <= 1'b0;
        end else if (written_last && wr_region == 2'(macro)) begin
          complete_q[macro] <= 1'b1;
        end
      end
      if (grant) begin
        tail_q <= tail_q + 3'd1;
      end
      if (next_take) begin
        take_q <= take_q + 3'd1;
      end
      if (free) begin
        head_q <= head_q + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (grant) begin
      order_q[tail_q[1:0]] <= choice;
      alloc_region_q       <= choice;
    end
  end

  assign alloc_gnt    = alloc_gnt_q;
  assign alloc_region = alloc_region_q;

  // Store the descriptor of a granted region
  assign region_d.tag          = alloc_tag;
  assign region_d.t            = alloc_t;
  assign region_d.layers       = alloc_l;
  assign region_d.last         = alloc_last;
  assign region_d.pair         = alloc_pair;
  assign region_d.final_offset = 9'(3 * alloc_n3 * alloc_l - 1);

  for (genvar macro = 0; macro < 4; macro++) begin : g_region
    clock_gate u_gate (
      .clk     (clk),
      .en      ((grant && choice == 2'(macro)) || rst_q),
      .test_en (test_en),
      .gclk    (region_gclk[macro])
    );

    region_t stored_q;

    always_ff @(posedge region_gclk[macro]) begin
      stored_q <= region_d;
    end

    assign region_q[macro] = stored_q;
  end

  // Offer the next region in grant order to egress
  assign next_region = order_q[take_q[1:0]];
  assign next_ready  = (take_q != tail_q) & complete_q[next_region];
  assign next_tag    = region_q[next_region].tag;
  assign next_t      = region_q[next_region].t;
  assign next_layers = region_q[next_region].layers;
  assign next_last   = region_q[next_region].last;
  assign next_final  = region_q[next_region].final_offset;

  // Route the normalizer's writes and egress reads to the macros
  assign write_bank = {wr_region[1], wr_region[0] | wr_offset[8]};
  assign read_bank  = {rd_region[1], rd_region[0] | rd_offset[8]};

  for (genvar macro = 0; macro < 4; macro++) begin : g_bank
    assign write_hit[macro] = wr_valid & (write_bank == 2'(macro));
    assign read_hit[macro]  = rd_en & (read_bank == 2'(macro));

    out_bank u_bank (
      .clk        (clk),
      .reset      (rst_q),
      .test_en    (test_en),
      .access     (write_hit[macro] | read_hit[macro]),
      .write      (write_hit[macro]),
      .address    (write_hit[macro] ? wr_offset[7:0] : rd_offset[7:0]),
      .write_data (wr_data),
      .read_data  (bank_data[macro])
    );
  end

  // Select the bank read in the previous cycle
  always_ff @(posedge clk) begin
    if (rd_en) begin
      read_bank_q <= read_bank;
    end
  end

  assign rd_data = bank_data[read_bank_q];

  // Keep one zero flag a column beside the macros
  assign write_flag_bank  = {wr_region[1], wr_region[0] | (wr_column >= 8'(FlagColumns))};
  assign write_flag_index = 7'(wr_column >= 8'(FlagColumns) ? wr_column - 8'(FlagColumns) : wr_column);
  assign read_flag_bank   = {rd_region[1], rd_region[0] | (rd_column >= 8'(FlagColumns))};
  assign read_flag_index  = 7'(rd_column >= 8'(FlagColumns) ? rd_column - 8'(FlagColumns) : rd_column);

  always_ff @(posedge clk) begin
    if (wr_valid) begin
      zero_flags_q[write_flag_bank][write_flag_index] <= wr_zero;
    end
  end

  always_ff @(posedge clk) begin
    if (rd_en) begin
      rd_zero_q <= zero_flags_q[read_flag_bank][read_flag_index];
    end
  end

  assign rd_zero = rd_zero_q;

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

  // Check that a write and a read never meet on one macro
  always_ff @(posedge clk) begin
    if (checks_q && !test_en && !rst_q) begin
      assert ((write_hit & read_hit) == 4'b0);
    end
  end

endmodule
