// Two Rinjani-PKE blocks abutted west to east, as they sit in the chip's row.
module rinjani_pke_pair (
  // CLOCKS, RESETS AND SCAN
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         fabric_clk,
  input  logic         fabric_rst_n,
  input  logic         scan_en,
  input  logic [31:0]  scan_in,
  output logic [31:0]  scan_out,

  // SPECTRUM, ONE BUS PER INSTANCE
  input  logic [1:0]   spec_valid,
  output logic [1:0]   spec_ready,
  input  logic [1:0]   spec_first,
  input  logic [11:0]  spec_point,
  input  logic [383:0] spec_data,

  // WEST EDGE OF INSTANCE 0
  input  logic         chain_in_valid,
  input  logic [127:0] chain_in_data,
  output logic         chain_in_credit,
  input  logic [31:0]  ts_in,
  input  logic         ts_in_strobe,

  // EAST EDGE OF INSTANCE 1
  output logic         chain_out_valid,
  output logic [127:0] chain_out_data,
  input  logic         chain_out_credit,
  output logic [31:0]  ts_out,
  output logic         ts_out_strobe,

  // AHB-LITE, ONE SLAVE PER INSTANCE
  input  logic [1:0]   ahb_hsel,
  input  logic [23:0]  ahb_haddr,
  input  logic [3:0]   ahb_htrans,
  input  logic [1:0]   ahb_hwrite,
  input  logic [5:0]   ahb_hsize,
  input  logic [5:0]   ahb_hburst,
  input  logic [7:0]   ahb_hprot,
  input  logic [63:0]  ahb_hwdata,
  input  logic [1:0]   ahb_hready,
  output logic [1:0]   ahb_hreadyout,
  output logic [63:0]  ahb_hrdata,
  output logic [1:0]   ahb_hresp,
  output logic [1:0]   irq
);

  // CORE RESET RETIMING
  // One net cannot reach every instance of a row within a cycle, so the reset
  // passes the same number of registers to each instance: one at the port,
  // one at the east end of the spine, and one at each instance's southwest
  // corner. The hop from the east end back to instance 0 is as long as the
  // longest hop of a row of eight. The registers carry the reset and have none
  // of their own, so a reset held for the minimum length flushes them.
  logic       core_rst_port_n;
  logic       core_rst_east_n;
  logic [1:0] core_rst_corner_n;

  always_ff @(posedge core_clk) begin
    core_rst_port_n   <= core_rst_n;
    core_rst_east_n   <= core_rst_port_n;
    core_rst_corner_n <= {2{core_rst_east_n}};
  end

  // ABUTMENT
  // Instance 0's east pins meet instance 1's west pins directly.

  logic         middle_valid;
  logic [127:0] middle_data;
  logic         middle_credit;
  logic [31:0]  middle_timestamp;
  logic         middle_strobe;

  rinjani_pke u_pke0 (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_corner_n[0]),
    .fabric_clk       (fabric_clk),
    .fabric_rst_n     (fabric_rst_n),
    .scan_en          (scan_en),
    .scan_in          (scan_in[15:0]),
    .scan_out         (scan_out[15:0]),
    .spec_valid       (spec_valid[0]),
    .spec_ready       (spec_ready[0]),
    .spec_first       (spec_first[0]),
    .spec_point       (spec_point[5:0]),
    .spec_data        (spec_data[191:0]),
    .chain_in_valid   (chain_in_valid),
    .chain_in_data    (chain_in_data),
    .chain_in_credit  (chain_in_credit),
    .ts_in            (ts_in),
    .ts_in_strobe     (ts_in_strobe),
    .chain_out_valid  (middle_valid),
    .chain_out_data   (middle_data),
    .chain_out_credit (middle_credit),
    .ts_out           (middle_timestamp),
    .ts_out_strobe    (middle_strobe),
    .ahb_hsel         (ahb_hsel[0]),
    .ahb_haddr        (ahb_haddr[11:0]),
    .ahb_htrans       (ahb_htrans[1:0]),
    .ahb_hwrite       (ahb_hwrite[0]),
    .ahb_hsize        (ahb_hsize[2:0]),
    .ahb_hburst       (ahb_hburst[2:0]),
    .ahb_hprot        (ahb_hprot[3:0]),
    .ahb_hwdata       (ahb_hwdata[31:0]),
    .ahb_hready       (ahb_hready[0]),
    .ahb_hreadyout    (ahb_hreadyout[0]),
    .ahb_hrdata       (ahb_hrdata[31:0]),
    .ahb_hresp        (ahb_hresp[0]),
    .irq              (irq[0])
  );

  rinjani_pke u_pke1 (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_corner_n[1]),
    .fabric_clk       (fabric_clk),
    .fabric_rst_n     (fabric_rst_n),
    .scan_en          (scan_en),
    .scan_in          (scan_in[31:16]),
    .scan_out         (scan_out[31:16]),
    .spec_valid       (spec_valid[1]),
    .spec_ready       (spec_ready[1]),
    .spec_first       (spec_first[1]),
    .spec_point       (spec_point[11:6]),
    .spec_data        (spec_data[383:192]),
    .chain_in_valid   (middle_valid),
    .chain_in_data    (middle_data),
    .chain_in_credit  (middle_credit),
    .ts_in            (middle_timestamp),
    .ts_in_strobe     (middle_strobe),
    .chain_out_valid  (chain_out_valid),
    .chain_out_data   (chain_out_data),
    .chain_out_credit (chain_out_credit),
    .ts_out           (ts_out),
    .ts_out_strobe    (ts_out_strobe),
    .ahb_hsel         (ahb_hsel[1]),
    .ahb_haddr        (ahb_haddr[23:12]),
    .ahb_htrans       (ahb_htrans[3:2]),
    .ahb_hwrite       (ahb_hwrite[1]),
    .ahb_hsize        (ahb_hsize[5:3]),
    .ahb_hburst       (ahb_hburst[5:3]),
    .ahb_hprot        (ahb_hprot[7:4]),
    .ahb_hwdata       (ahb_hwdata[63:32]),
    .ahb_hready       (ahb_hready[1]),
    .ahb_hreadyout    (ahb_hreadyout[1]),
    .ahb_hrdata       (ahb_hrdata[63:32]),
    .ahb_hresp        (ahb_hresp[1]),
    .irq              (irq[1])
  );

endmodule
