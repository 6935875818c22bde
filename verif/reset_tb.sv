`timescale 1ps/1ps
module reset_tb;
  localparam int RESET_CYCLES = 8;
  localparam int CHECK_CYCLES = 64;

  logic          clk = 1'b0;
  logic          aclk = 1'b0;
  logic          rst_n;
  logic          aresetn;
  logic          grid_valid;
  wire           grid_ready;
  logic [767:0]  grid_data;
  logic [25:0]   grid_index;
  logic [8:0]    grid_type;
  logic          est_valid;
  wire           est_ready;
  logic [767:0]  est_data;
  logic [25:0]   est_index;
  logic          est_port;
  wire           cov_valid;
  logic          cov_ready;
  wire  [319:0]  cov_data;
  wire  [11:0]   cov_index;
  logic          axi_awvalid;
  wire           axi_awready;
  logic [11:0]   axi_awaddr;
  logic [2:0]    axi_awprot;
  logic          axi_wvalid;
  wire           axi_wready;
  logic [31:0]   axi_wdata;
  logic [3:0]    axi_wstrb;
  wire           axi_bvalid;
  logic          axi_bready;
  wire  [1:0]    axi_bresp;
  logic          axi_arvalid;
  wire           axi_arready;
  logic [11:0]   axi_araddr;
  logic [2:0]    axi_arprot;
  wire           axi_rvalid;
  logic          axi_rready;
  wire  [31:0]   axi_rdata;
  wire  [1:0]    axi_rresp;
  logic          scan_en;
  logic [19:0]   scan_in;
  wire  [19:0]   scan_out;

  nce_top dut (.*);

  // clk at 741 ps, aclk at twice that, rising together
  always begin
    #370 {clk, aclk} = {1'b1, ~aclk};
    #371 clk = 1'b0;
  end

  int errors = 0;

  task automatic check(input string name, input logic [11:0] value, input int cycle);
    if ($isunknown(value)) begin
      errors++;
      if (errors <= 20)
        $display("%s unknown (%b) %0d clk cycles after reset", name, value, cycle);
    end
  endtask

  initial begin
    rst_n = 1'b0;
    aresetn = 1'b0;
    {grid_valid, grid_data, grid_index, grid_type} = '0;
    {est_valid, est_data, est_index, est_port} = '0;
    cov_ready = 1'b1;
    {axi_awvalid, axi_awaddr, axi_awprot, axi_wvalid, axi_wdata, axi_wstrb} = '0;
    {axi_arvalid, axi_araddr, axi_arprot} = '0;
    axi_bready = 1'b1;
    axi_rready = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;

    repeat (2 * RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    aresetn = 1'b1;

    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      check("grid_ready", grid_ready, cycle);
      check("est_ready", est_ready, cycle);
      check("cov_valid", cov_valid, cycle);
      check("cov_index", cov_index, cycle);
      check("axi_awready", axi_awready, cycle);
      check("axi_wready", axi_wready, cycle);
      check("axi_bvalid", axi_bvalid, cycle);
      check("axi_bresp", axi_bresp, cycle);
      check("axi_arready", axi_arready, cycle);
      check("axi_rvalid", axi_rvalid, cycle);
      check("axi_rresp", axi_rresp, cycle);
      @(negedge clk);
    end

    if (errors == 0)
      $display("reset: every control output known in the %0d clk cycles after reset", CHECK_CYCLES);
    else
      $error("reset: %0d unknown control outputs after reset", errors);
    $finish;
  end
endmodule
