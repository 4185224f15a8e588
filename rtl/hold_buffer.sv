// Header hold buffer
module hold_buffer (
  input  logic          clk_free,
  input  logic          scan_en,
  input  logic          hold_write,
  input  logic [5:0]    hold_waddr,
  input  logic [1023:0] hold_wdata,
  input  logic          hold_read,
  input  logic [5:0]    hold_raddr,
  output logic [1023:0] hold_rdata
);

  logic [5:0] address;
  logic       enable;

  // Share one address, since writes fall on odd edges and reads on even edges
  assign address = hold_write ? hold_waddr : hold_raddr;
  assign enable  = hold_write | hold_read;

  // Place window bytes 32*i to 32*i+31 in macro Hi
  sram_64x256 u_h0 (
    .clk     (clk_free),
    .scan_en (scan_en),
    .enable  (enable),
    .write   (hold_write),
    .addr    (address),
    .wdata   (hold_wdata[255:0]),
    .rdata   (hold_rdata[255:0])
  );

  sram_64x256 u_h1 (
    .clk     (clk_free),
    .scan_en (scan_en),
    .enable  (enable),
    .write   (hold_write),
    .addr    (address),
    .wdata   (hold_wdata[511:256]),
    .rdata   (hold_rdata[511:256])
  );

  sram_64x256 u_h2 (
    .clk     (clk_free),
    .scan_en (scan_en),
    .enable  (enable),
    .write   (hold_write),
    .addr    (address),
    .wdata   (hold_wdata[767:512]),
    .rdata   (hold_rdata[767:512])
  );

  sram_64x256 u_h3 (
    .clk     (clk_free),
    .scan_en (scan_en),
    .enable  (enable),
    .write   (hold_write),
    .addr    (address),
    .wdata   (hold_wdata[1023:768]),
    .rdata   (hold_rdata[1023:768])
  );

endmodule
