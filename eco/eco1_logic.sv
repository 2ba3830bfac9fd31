// New logic of ECO 1, placed beside the release 1.0 netlist.
module eco1_logic (
  input  logic       clk_core,
  input  logic       clk_fab,
  input  logic       rst_core_n,
  input  logic       rst_fab_n,
  input  logic       write_pending,
  input  logic [9:0] address,
  input  logic       hreadyout,
  input  logic       hresp,
  input  logic [6:0] even_free_count,
  input  logic [6:0] odd_free_count,
  input  logic [6:0] even_read_old,
  input  logic [6:0] odd_read_old,
  output logic [6:0] even_read_new,
  output logic [6:0] odd_read_new
);

  localparam logic [9:0] MIN_FREE = 10'h007;
  localparam logic [9:0] ID = 10'h03F;

  logic       load_min_free;
  logic [6:0] even_min_free;
  logic [6:0] odd_min_free;
  logic       read_wait;

  // LOAD PULSE
  eco1_regs u_regs (
    .clk           (clk_fab),
    .rst_n         (rst_fab_n),
    .write_pending (write_pending),
    .address       (address),
    .load_min_free (load_min_free)
  );

  // LOW-WATER MARK
  agg_min_free u_min_free (
    .clk             (clk_core),
    .rst_n           (rst_core_n),
    .load            (load_min_free),
    .even_free_count (even_free_count),
    .odd_free_count  (odd_free_count),
    .even_min_free   (even_min_free),
    .odd_min_free    (odd_min_free)
  );

  // READ DATA
  // The old read data of offset 0x01C are 0, and ID bit 0 was 0, so the new
  // fields are ORed into the D inputs of ahb_hrdata in the wait state.
  assign read_wait = ~hreadyout & ~hresp;

  always_comb begin
    even_read_new = even_read_old;
    odd_read_new = odd_read_old;
    if (read_wait && address == MIN_FREE) begin
      even_read_new = even_read_old | even_min_free;
      odd_read_new = odd_read_old | odd_min_free;
    end
    if (read_wait && address == ID) begin
      even_read_new[0] = 1'b1;
    end
  end

endmodule

// The load register of agg_regs, under its release 1.1 name.
module eco1_regs (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       write_pending,
  input  logic [9:0] address,
  output logic       load_min_free
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_min_free <= 1'b0;
    end else begin
      load_min_free <= write_pending & (address == 10'h007);
    end
  end

endmodule
