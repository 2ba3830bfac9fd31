// Stream aggregator at 64 channels, with six bank pairs.
module salida_agg64 (
  input  logic         clk_core,
  input  logic         clk_ts,
  input  logic         rst_n,
  input  logic         ts_rst_n,
  input  logic         div_sync,
  input  logic [127:0] ing_sample,
  input  logic [2:0]   ing_group,
  input  logic [7:0]   ing_valid,
  output logic [63:0]  axis_tdata,
  output logic         axis_tvalid,
  output logic         axis_tlast,
  input  logic         axis_tready,
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  salida_agg #(
    .CHANNELS   (64),
    .BANK_PAIRS (6)
  ) u_agg (
    .clk_core      (clk_core),
    .clk_ts        (clk_ts),
    .rst_n         (rst_n),
    .ts_rst_n      (ts_rst_n),
    .div_sync      (div_sync),
    .ing_sample    (ing_sample),
    .ing_group     (ing_group),
    .ing_valid     (ing_valid),
    .axis_tdata    (axis_tdata),
    .axis_tvalid   (axis_tvalid),
    .axis_tlast    (axis_tlast),
    .axis_tready   (axis_tready),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

endmodule
