`timescale 1ns/1ps

module nce_tb;

  localparam int GRID_DEPTH = 4096;
  localparam int EST_DEPTH = 8192;
  localparam int COV_DEPTH = 2048;
  localparam int REG_DEPTH = 1024;
  localparam int GROUPS = 64;

  // inputs change this long after a clock edge, so the design never samples them on the edge that set them
  localparam real DRIVE_DELAY = 0.01;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_ERROR = 12'h008;
  localparam logic [11:0] REG_UNUSABLE = 12'h00C;
  localparam logic [31:0] ID_VALUE = 32'h4E43_4501;

  // register script operations
  localparam logic [3:0] OP_WRITE = 4'h1;
  localparam logic [3:0] OP_READ = 4'h2;
  localparam logic [3:0] OP_END = 4'hF;

  // run options
  string test;
  string case_folder;
  string case_base;
  int unsigned seed;
  real period_ns;
  real high_ns;
  real low_ns;
  longint cycle;
  longint watchdog_cycles;
  longint test_start_cycle;
  int test_failures;
  string waiting_for;
  int failures;
  int phase;
  int gap_percent;

  // clocks and resets
  logic clk;
  logic aclk;
  logic rst_n;
  logic aresetn;

  // dut ports
  logic grid_valid;
  logic grid_ready;
  logic [767:0] grid_data;
  logic [25:0] grid_index;
  logic [8:0] grid_type;
  logic est_valid;
  logic est_ready;
  logic [767:0] est_data;
  logic [25:0] est_index;
  logic est_port;
  logic cov_valid;
  logic cov_ready;
  logic [319:0] cov_data;
  logic [11:0] cov_index;
  logic axi_awvalid;
  logic axi_awready;
  logic [11:0] axi_awaddr;
  logic [2:0] axi_awprot;
  logic axi_wvalid;
  logic axi_wready;
  logic [31:0] axi_wdata;
  logic [3:0] axi_wstrb;
  logic axi_bvalid;
  logic axi_bready;
  logic [1:0] axi_bresp;
  logic axi_arvalid;
  logic axi_arready;
  logic [11:0] axi_araddr;
  logic [2:0] axi_arprot;
  logic axi_rvalid;
  logic axi_rready;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic scan_en;
  logic [19:0] scan_in;
  logic [19:0] scan_out;

  nce_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .aclk        (aclk),
    .aresetn     (aresetn),
    .grid_valid  (grid_valid),
    .grid_ready  (grid_ready),
    .grid_data   (grid_data),
    .grid_index  (grid_index),
    .grid_type   (grid_type),
    .est_valid   (est_valid),
    .est_ready   (est_ready),
    .est_data    (est_data),
    .est_index   (est_index),
    .est_port    (est_port),
    .cov_valid   (cov_valid),
    .cov_ready   (cov_ready),
    .cov_data    (cov_data),
    .cov_index   (cov_index),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (axi_awaddr),
    .axi_awprot  (axi_awprot),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_arprot  (axi_arprot),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // input buses
  nce_tb_source #(.DEPTH(GRID_DEPTH), .SIDE_W(9)) u_grid (
    .clk   (clk),
    .aclk  (aclk),
    .cycle (cycle),
    .phase (phase),
    .peer_position (0),
    .valid (grid_valid),
    .ready (grid_ready),
    .data  (grid_data),
    .index (grid_index),
    .side  (grid_type)
  );

  nce_tb_source #(.DEPTH(EST_DEPTH), .SIDE_W(1)) u_est (
    .clk   (clk),
    .aclk  (aclk),
    .cycle (cycle),
    .phase (phase),
    .peer_position (u_grid.position),
    .valid (est_valid),
    .ready (est_ready),
    .data  (est_data),
    .index (est_index),
    .side  (est_port)
  );

  // failure reporting
  function automatic string now();
    return $sformatf("%0.3f ns, cycle %0d", $realtime, cycle);
  endfunction

  task automatic fail(input string what);
    failures++;
    if (failures <= 60) begin
      $display("BENCH FAIL %s: %s (%s)", test, what, now());
    end
  endtask

  task automatic check(input bit ok, input string what);
    if (!ok) begin
      fail(what);
    end
  endtask

  // clocks
  initial begin
    int period_ps;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.741;
    end
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ns = real'(period_ps / 2) / 1000.0;
    low_ns = real'(period_ps - period_ps / 2) / 1000.0;
    clk = 1'b0;
    aclk = 1'b0;
    #(low_ns);
    forever begin
      // aclk rises on every second clk rising edge, in the same time step
      clk = 1'b1;
      aclk = ~aclk;
      #(high_ns);
      clk = 1'b0;
      #(low_ns);
    end
  end

  initial begin
    cycle = 0;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // watchdog
  always @(posedge clk) begin
    if (watchdog_cycles > 0 && cycle - test_start_cycle >= watchdog_cycles) begin
      string groups;
      groups = "";
      for (int g = 0; g < GROUPS; g++) begin
        if (group_total[g] != 0) begin
          groups = {groups, $sformatf(" %0d:%0d/%0d", g, group_seen[g], group_total[g])};
        end
      end
      $display("BENCH FAIL %s: watchdog after %0d cycles while waiting for %s (grid %0d, est %0d beats taken, groups%s)",
               test, cycle - test_start_cycle, waiting_for, u_grid.accepted, u_est.accepted, groups);
      $fatal(1, "watchdog");
    end
  end

  // reset release tracking: edges seen since each reset pin rose
  int clk_release_edges;
  int aclk_release_edges;
  bit checks_on;

  always @(posedge rst_n) begin
    clk_release_edges = 0;
  end

  always @(posedge aresetn) begin
    aclk_release_edges = 0;
  end

  // no transfer while the logic behind a port is in reset
  always @(posedge clk) begin
    if (checks_on && (!rst_n || clk_release_edges < 2)) begin
      check(!grid_ready, "grid_ready high while the clk domain is in reset");
      check(!est_ready, "est_ready high while the clk domain is in reset");
      check(!cov_valid, "cov_valid high while the clk domain is in reset");
    end
    if (rst_n && clk_release_edges < 1000) begin
      clk_release_edges++;
    end
  end

  always @(posedge aclk) begin
    if (checks_on && (!aresetn || aclk_release_edges < 2)) begin
      check(!axi_awready, "axi_awready high while the aclk domain is in reset");
      check(!axi_wready, "axi_wready high while the aclk domain is in reset");
      check(!axi_arready, "axi_arready high while the aclk domain is in reset");
      check(!axi_bvalid, "axi_bvalid high while the aclk domain is in reset");
      check(!axi_rvalid, "axi_rvalid high while the aclk domain is in reset");
    end
    if (aresetn && aclk_release_edges < 1000) begin
      aclk_release_edges++;
    end
  end

  always @(posedge clk) begin
    if (checks_on && !aresetn) begin
      check(!axi_bvalid && !axi_rvalid, "AXI valid output high during aresetn");
    end
  end

  // covariance sink
  logic [383:0] cov_records [COV_DEPTH];
  int expected_queue [4][$];
  int group_total [GROUPS];
  int group_seen [GROUPS];
  int cov_received;
  int unusable_seen;
  int cov_hold;
  int cov_percent;
  int cov_long_stalls;
  int cov_stall_left;
  logic [31:0] cov_random;
  bit cov_pending;
  logic [319:0] cov_pending_data;
  logic [11:0] cov_pending_index;
  longint last_cov_cycle;
  bit cov_open;
  int cov_open_ctx;
  int cov_stall_ctx;
  int cov_stall_bundle;
  int cov_stall_cycles;
  longint cov_stall_cycle;

  function automatic logic [31:0] cov_next_random();
    logic [31:0] x;
    x = cov_random;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    cov_random = x;
    return x;
  endfunction

  task automatic load_expected(input string file);
    for (int i = 0; i < COV_DEPTH; i++) begin
      cov_records[i] = '0;
    end
    $readmemh(file, cov_records);
    for (int c = 0; c < 4; c++) begin
      expected_queue[c].delete();
    end
    for (int g = 0; g < GROUPS; g++) begin
      group_total[g] = 0;
      group_seen[g] = 0;
    end
    for (int i = 0; i < COV_DEPTH; i++) begin
      if (cov_records[i][383]) begin
        break;
      end
      expected_queue[cov_records[i][361:360]].push_back(i);
      group_total[cov_records[i][375:368]]++;
    end
  endtask

  function automatic int expected_left();
    return expected_queue[0].size() + expected_queue[1].size() + expected_queue[2].size()
           + expected_queue[3].size();
  endfunction

  always @(posedge clk) begin
    logic ready;
    if (cov_stall_cycles > 0 && rst_n && cov_valid && cov_ready && int'(cov_index[11:10]) == cov_stall_ctx
        && int'(cov_index[9:2]) == cov_stall_bundle) begin
      cov_stall_left = cov_stall_cycles;
      cov_stall_cycles = 0;
      cov_stall_cycle = cycle;
    end
    if (cov_hold != 0) begin
      ready = 1'b0;
    end else if (cov_stall_left > 0) begin
      cov_stall_left--;
      ready = 1'b0;
    end else if (cov_long_stalls != 0 && (cov_next_random() % 400) == 0) begin
      cov_stall_left = 40 + int'(cov_next_random() % 200);
      ready = 1'b0;
    end else if (cov_percent > 0) begin
      ready = (cov_next_random() % 100) >= cov_percent;
    end else begin
      ready = 1'b1;
    end
    #(DRIVE_DELAY);
    cov_ready = ready;
  end

  always @(posedge clk) begin
    // held output must stay
    if (checks_on && rst_n && clk_release_edges >= 2 && cov_pending) begin
      check(cov_valid, "cov_valid dropped before cov_ready");
      if (cov_valid) begin
        check(cov_data == cov_pending_data && cov_index == cov_pending_index,
              "cov_data or cov_index changed while cov_valid waited for cov_ready");
      end
    end
    cov_pending = rst_n && cov_valid && !cov_ready;
    cov_pending_data = cov_data;
    cov_pending_index = cov_index;

    if (rst_n && cov_valid && cov_ready) begin
      int c;
      int i;
      c = int'(cov_index[11:10]);
      cov_received++;
      last_cov_cycle = cycle;
      if (!cov_index[1]) begin
        unusable_seen++;
      end
      if (cov_open && c != cov_open_ctx) begin
        fail($sformatf("cov ctx %0d bundle %0d sent while the output of ctx %0d has not sent its last bundle", c,
                       cov_index[9:2], cov_open_ctx));
      end
      cov_open = !cov_index[0];
      cov_open_ctx = c;
      if (expected_queue[c].size() == 0) begin
        fail($sformatf("unexpected cov output ctx %0d bundle %0d usable %0d last %0d", c, cov_index[9:2],
                       cov_index[1], cov_index[0]));
      end else begin
        logic [383:0] r;
        i = expected_queue[c].pop_front();
        r = cov_records[i];
        group_seen[r[375:368]]++;
        if (cov_index[9:2] != r[359:352] || cov_index[1] != r[348] || cov_index[0] != r[344]) begin
          fail($sformatf("cov ctx %0d: expected bundle %0d usable %0d last %0d, got bundle %0d usable %0d last %0d",
                         c, r[359:352], r[348], r[344], cov_index[9:2], cov_index[1], cov_index[0]));
        end
        begin
          int wrong;
          int first_field;
          logic signed [19:0] want;
          logic signed [19:0] got;
          logic signed [19:0] first_want;
          logic signed [19:0] first_got;
          wrong = 0;
          first_field = 0;
          first_want = 0;
          first_got = 0;
          for (int f = 0; f < 16; f++) begin
            want = r[319 - 20 * f -: 20];
            got = cov_data[319 - 20 * f -: 20];
            if (want != got) begin
              if (wrong == 0) begin
                first_field = f;
                first_want = want;
                first_got = got;
              end
              wrong++;
            end
          end
          if (wrong != 0) begin
            fail($sformatf("cov ctx %0d bundle %0d: %0d fields differ, field %0d expected %0d, got %0d", c,
                           r[359:352], wrong, first_field, first_want, first_got));
          end
        end
      end
    end
  end

  always @(negedge rst_n) begin
    unusable_seen = 0;
    cov_open = 1'b0;
  end

  // AXI4-Lite master
  int axi_order_mode;
  int axi_response_delay;
  logic [31:0] axi_random;
  bit axi_write_busy;
  bit axi_read_busy;

  function automatic logic [31:0] axi_next_random();
    logic [31:0] x;
    x = axi_random;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    axi_random = x;
    return x;
  endfunction

  // order 0: AW and W together, 1: AW first, 2: W first
  task automatic axi_write(input logic [11:0] address, input logic [31:0] value, input logic [3:0] strobe,
                           output bit ok);
    int order;
    int waited;
    bit aw_done;
    bit w_done;
    bit aw_taken;
    bit w_taken;
    bit b_taken;
    logic [1:0] response;
    ok = 1'b0;
    while (axi_write_busy) begin
      @(posedge aclk);
    end
    axi_write_busy = 1'b1;
    order = axi_order_mode == 3 ? int'(axi_next_random() % 3) : axi_order_mode;
    aw_done = 1'b0;
    w_done = 1'b0;
    @(posedge aclk);
    #(DRIVE_DELAY);
    axi_awaddr = address;
    axi_awprot = 3'(axi_next_random());
    axi_wdata = value;
    axi_wstrb = strobe;
    axi_awvalid = order != 2;
    axi_wvalid = order != 1;
    axi_bready = axi_response_delay == 0;
    waited = 0;
    forever begin
      @(posedge aclk);
      waited++;
      aw_taken = axi_awvalid && axi_awready;
      w_taken = axi_wvalid && axi_wready;
      b_taken = axi_bvalid && axi_bready;
      response = axi_bresp;
      #(DRIVE_DELAY);
      if (aw_taken) begin
        axi_awvalid = 1'b0;
        aw_done = 1'b1;
        if (order == 1) begin
          axi_wvalid = 1'b1;
        end
      end
      if (w_taken) begin
        axi_wvalid = 1'b0;
        w_done = 1'b1;
        if (order == 2) begin
          axi_awvalid = 1'b1;
        end
      end
      if (b_taken) begin
        check(aw_done && w_done, $sformatf("write response before address and data at 0x%03h", address));
        check(response == 2'b00, $sformatf("bresp %0d at 0x%03h", response, address));
        axi_bready = 1'b0;
        ok = 1'b1;
        break;
      end
      if (axi_response_delay != 0) begin
        axi_bready = (axi_next_random() % 3) == 0;
      end else begin
        axi_bready = 1'b1;
      end
      if (waited > 400) begin
        fail($sformatf("AXI write to 0x%03h not completed", address));
        axi_awvalid = 1'b0;
        axi_wvalid = 1'b0;
        axi_bready = 1'b0;
        break;
      end
    end
    axi_write_busy = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] value, output bit ok);
    int waited;
    bit ar_done;
    bit ar_taken;
    bit r_taken;
    logic [1:0] response;
    logic [31:0] data;
    ok = 1'b0;
    value = '0;
    while (axi_read_busy) begin
      @(posedge aclk);
    end
    axi_read_busy = 1'b1;
    ar_done = 1'b0;
    @(posedge aclk);
    #(DRIVE_DELAY);
    axi_araddr = address;
    axi_arprot = 3'(axi_next_random());
    axi_arvalid = 1'b1;
    axi_rready = axi_response_delay == 0;
    waited = 0;
    forever begin
      @(posedge aclk);
      waited++;
      ar_taken = axi_arvalid && axi_arready;
      r_taken = axi_rvalid && axi_rready;
      response = axi_rresp;
      data = axi_rdata;
      #(DRIVE_DELAY);
      if (ar_taken) begin
        axi_arvalid = 1'b0;
        ar_done = 1'b1;
      end
      if (r_taken) begin
        check(ar_done, $sformatf("read data before address at 0x%03h", address));
        check(response == 2'b00, $sformatf("rresp %0d at 0x%03h", response, address));
        value = data;
        axi_rready = 1'b0;
        ok = 1'b1;
        break;
      end
      if (axi_response_delay != 0) begin
        axi_rready = (axi_next_random() % 3) == 0;
      end else begin
        axi_rready = 1'b1;
      end
      if (waited > 400) begin
        fail($sformatf("AXI read of 0x%03h not completed", address));
        axi_arvalid = 1'b0;
        axi_rready = 1'b0;
        break;
      end
    end
    axi_read_busy = 1'b0;
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] value);
    bit ok;
    axi_write(address, value, 4'hF, ok);
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask,
                            input string what);
    logic [31:0] value;
    bit ok;
    axi_read(address, value, ok);
    if (ok && ((value ^ expected) & mask) != 0) begin
      fail($sformatf("%s: register 0x%03h read 0x%08h, expected 0x%08h (mask 0x%08h)", what, address, value,
                     expected, mask));
    end
  endtask

  function automatic logic [11:0] commit_address(input int ctx);
    return 12'h11C + 12'(32 * ctx);
  endfunction

  function automatic logic [11:0] cfg_address(input int ctx, input int number);
    return 12'h100 + 12'(32 * ctx + 4 * number);
  endfunction

  // register scripts from the case files
  logic [63:0] reg_records [REG_DEPTH];

  task automatic run_script(input int tag);
    int count;
    count = 0;
    for (int i = 0; i < REG_DEPTH; i++) begin
      logic [63:0] r;
      bit ok;
      r = reg_records[i];
      if (r[55:52] == OP_END) begin
        break;
      end
      if (int'(r[63:56]) != tag) begin
        continue;
      end
      count++;
      if (r[55:52] == OP_WRITE) begin
        axi_write(r[43:32], r[31:0], r[51:48], ok);
      end else if (r[55:52] == OP_READ) begin
        reg_expect(r[43:32], r[31:0], 32'hFFFF_FFFF, $sformatf("script %0d line %0d", tag, i));
      end
    end
    check(count > 0, $sformatf("register script %0d is empty", tag));
  endtask

  // waits
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_group(input int group);
    waiting_for = $sformatf("output group %0d (%0d of %0d bundles)", group, group_seen[group],
                            group_total[group]);
    while (group_seen[group] < group_total[group]) begin
      @(posedge clk);
    end
  endtask

  // a bounded wait, so that a missing output is reported rather than left to the watchdog
  task automatic wait_groups(input int first, input int count, input int limit);
    longint start;
    start = cycle;
    waiting_for = $sformatf("output groups %0d to %0d", first, first + count - 1);
    for (int g = first; g < first + count; g++) begin
      while (group_seen[g] < group_total[g] && cycle - start < limit) begin
        @(posedge clk);
      end
    end
    for (int g = first; g < first + count; g++) begin
      check(group_seen[g] >= group_total[g], $sformatf("output group %0d: %0d of %0d bundles after %0d cycles", g,
                                                       group_seen[g], group_total[g], limit));
    end
  endtask

  task automatic wait_marks(input bit estimate, input int count);
    waiting_for = $sformatf("%s mark %0d", estimate ? "estimate" : "grid", count);
    while ((estimate ? u_est.marks : u_grid.marks) < count) begin
      @(posedge clk);
    end
  endtask

  task automatic wait_gate(input int gate);
    waiting_for = $sformatf("beats of gate %0d", gate);
    while (!u_grid.gate_done(gate) || !u_est.gate_done(gate)) begin
      @(posedge clk);
    end
  endtask

  task automatic wait_quiet(input int count);
    waiting_for = "quiet output";
    while (cycle - last_cov_cycle < count || grid_valid || est_valid) begin
      @(posedge clk);
    end
  endtask

  task automatic start_sources();
    u_grid.enabled = 1'b1;
    u_est.enabled = 1'b1;
  endtask

  // mid-cycle reset controls
  task automatic assert_clk_reset();
    @(posedge clk);
    #(0.4 * period_ns);
    rst_n = 1'b0;
    #(0.02);
    check(!grid_ready && !est_ready && !cov_valid, "ready or valid outputs not low at once after rst_n asserted");
  endtask

  task automatic release_clk_reset();
    @(posedge clk);
    #(0.4 * period_ns);
    rst_n = 1'b1;
  endtask

  task automatic assert_aclk_reset();
    @(posedge aclk);
    #(0.4 * period_ns);
    aresetn = 1'b0;
    #(0.02);
    check(!axi_awready && !axi_wready && !axi_arready && !axi_bvalid && !axi_rvalid,
          "AXI ready or valid outputs not low at once after aresetn asserted");
  endtask

  task automatic release_aclk_reset();
    @(posedge aclk);
    #(0.4 * period_ns);
    aresetn = 1'b1;
  endtask

  // ready outputs are registers held in reset on the first two aclk edges after aresetn rises, so
  // they rise after the third at the earliest and an access offered at once is taken on the fourth
  task automatic release_aclk_reset_with_access();
    int edges;
    int aw_edge;
    int w_edge;
    int ar_edge;
    int b_edge;
    int r_edge;
    bit aw_taken;
    bit w_taken;
    bit ar_taken;
    bit b_taken;
    bit r_taken;
    logic [1:0] bresp;
    logic [1:0] rresp;
    logic [31:0] rdata;
    while (axi_write_busy || axi_read_busy) begin
      @(posedge aclk);
    end
    axi_write_busy = 1'b1;
    axi_read_busy = 1'b1;
    release_aclk_reset();
    #(DRIVE_DELAY);
    axi_awaddr = REG_ID;
    axi_wdata = 32'hFFFF_FFFF;
    axi_wstrb = 4'hF;
    axi_awvalid = 1'b1;
    axi_wvalid = 1'b1;
    axi_bready = 1'b1;
    axi_araddr = REG_ID;
    axi_arvalid = 1'b1;
    axi_rready = 1'b1;
    edges = 0;
    aw_edge = 0;
    w_edge = 0;
    ar_edge = 0;
    b_edge = 0;
    r_edge = 0;
    waiting_for = "first AXI accesses after aresetn";
    while ((b_edge == 0 || r_edge == 0) && edges < 40) begin
      // sample on the clk falling edge just before the aclk edge, away from the edge itself
      do begin
        @(negedge clk);
      end while (aclk);
      aw_taken = axi_awvalid && axi_awready;
      w_taken = axi_wvalid && axi_wready;
      ar_taken = axi_arvalid && axi_arready;
      b_taken = axi_bvalid && axi_bready;
      r_taken = axi_rvalid && axi_rready;
      bresp = axi_bresp;
      rresp = axi_rresp;
      rdata = axi_rdata;
      @(posedge aclk);
      edges++;
      #(DRIVE_DELAY);
      if (aw_taken) begin
        aw_edge = edges;
        axi_awvalid = 1'b0;
      end
      if (w_taken) begin
        w_edge = edges;
        axi_wvalid = 1'b0;
      end
      if (ar_taken) begin
        ar_edge = edges;
        axi_arvalid = 1'b0;
      end
      if (b_taken) begin
        b_edge = edges;
        axi_bready = 1'b0;
        check(aw_edge != 0 && w_edge != 0, "write response after aresetn before address and data");
        check(bresp == 2'b00, $sformatf("bresp %0d after aresetn", bresp));
      end
      if (r_taken) begin
        r_edge = edges;
        axi_rready = 1'b0;
        check(ar_edge != 0, "read data after aresetn before address");
        check(rresp == 2'b00, $sformatf("rresp %0d after aresetn", rresp));
        check(rdata == ID_VALUE, $sformatf("ID read 0x%08h in the first cycle after aresetn", rdata));
      end
    end
    $display("after aresetn: AW on aclk edge %0d, W on %0d, AR on %0d, B on %0d, R on %0d", aw_edge, w_edge,
             ar_edge, b_edge, r_edge);
    check(b_edge != 0 && r_edge != 0, "AXI accesses offered in the first cycle after aresetn not completed");
    check(aw_edge == 0 || aw_edge >= 4,
          $sformatf("write address taken on aclk edge %0d after aresetn rose", aw_edge));
    check(w_edge == 0 || w_edge >= 4,
          $sformatf("write data taken on aclk edge %0d after aresetn rose", w_edge));
    check(ar_edge == 0 || ar_edge >= 4,
          $sformatf("read address taken on aclk edge %0d after aresetn rose", ar_edge));
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_arvalid = 1'b0;
    axi_bready = 1'b0;
    axi_rready = 1'b0;
    axi_write_busy = 1'b0;
    axi_read_busy = 1'b0;
  endtask

  // common end checks
  task automatic idle_checks(input logic [3:0] active, input logic [2:0] errors);
    wait_quiet(200);
    end_checks(active, errors);
  endtask

  task automatic settled_checks(input logic [3:0] active, input logic [2:0] errors, input int limit);
    longint start;
    start = cycle;
    waiting_for = "quiet output";
    while ((cycle - last_cov_cycle < 200 || grid_valid || est_valid) && cycle - start < limit) begin
      @(posedge clk);
    end
    check(!grid_valid && !est_valid,
          $sformatf("input buses still offering beats after %0d cycles (grid record %0d, estimate record %0d)", limit,
                    u_grid.position, u_est.position));
    end_checks(active, errors);
  endtask

  task automatic end_checks(input logic [3:0] active, input logic [2:0] errors);
    check(expected_left() == 0, $sformatf("%0d expected cov outputs missing", expected_left()));
    reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    reg_expect(REG_STATUS, {22'd0, active, 6'd0}, 32'hFFFF_FFFF, "STATUS when idle");
    reg_expect(REG_ERROR, {29'd0, errors}, 32'hFFFF_FFFF, "ERROR");
    reg_expect(REG_UNUSABLE, 32'(unusable_seen[15:0]), 32'hFFFF_FFFF, "UNUSABLE count");
  endtask

  // tests
  task automatic test_workload();
    int pass_cycles;
    run_script(0);
    start_sources();
    wait_group(0);
    idle_checks(4'b0001, 3'b000);
    check(u_est.pass_count == 4, $sformatf("%0d complete estimate passes measured, expected 4", u_est.pass_count));
    pass_cycles = u_est.pass_max;
    $display("FIGURE pass_cycles %0d", pass_cycles);
    check(pass_cycles <= 416, $sformatf("estimate pass took %0d cycles, limit 416", pass_cycles));
  endtask

  task automatic test_grid_half_rate();
    run_script(0);
    u_grid.set_gaps(2, 0, 1, 0);
    u_est.enabled = 1'b1;
    wait_cycles(64);
    u_grid.enabled = 1'b1;
    wait_group(0);
    idle_checks(4'b0001, 3'b000);
  endtask

  task automatic test_pilot_patterns();
    run_script(0);
    cov_percent = 25;
    start_sources();
    for (int g = 0; g < 4; g++) begin
      wait_group(g);
    end
    idle_checks(4'b1111, 3'b000);
  endtask

  task automatic test_contexts();
    run_script(0);
    start_sources();
    wait_marks(1'b0, 1);
    run_script(1);
    phase = 1;
    for (int g = 0; g < 3; g++) begin
      wait_group(g);
    end
    idle_checks(4'b0110, 3'b000);
  endtask

  task automatic test_resets();
    int unusable_before;
    int taken_before;

    // clean slot
    run_script(0);
    start_sources();
    wait_group(0);
    wait_quiet(50);

    // rst_n alone during the first estimate pass of the next slot
    phase = 1;
    wait_marks(1'b1, 1);
    assert_clk_reset();
    u_grid.skip_gate = 2;
    u_est.skip_gate = 2;
    wait_cycles(4);
    reg_expect(REG_STATUS, 32'h0000_0001, 32'hFFFF_FFFF, "STATUS during rst_n");
    reg_expect(REG_UNUSABLE, 32'h0, 32'hFFFF_FFFF, "UNUSABLE during rst_n");
    run_script(1);
    wait_cycles(8);

    // a beat offered from before rst_n ends, and an AXI access in the first cycle after
    phase = 2;
    release_clk_reset();
    fork
      reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID in the first cycle after rst_n");
    join_none
    wait_group(1);
    wait_quiet(50);
    reg_expect(commit_address(0), 32'h0, 32'hFFFF_FFFF, "COMMIT after the first slot after rst_n");
    reg_expect(REG_UNUSABLE, 32'(unusable_seen[15:0]), 32'hFFFF_FFFF, "UNUSABLE after rst_n");
    reg_expect(REG_STATUS, 32'h0000_0040, 32'hFFFF_FFFF, "STATUS after the first slot after rst_n");

    // aresetn alone during the next slot, with a read response held off
    phase = 3;
    wait_marks(1'b0, 1);
    run_script(2);
    wait_marks(1'b1, 2);
    while (axi_read_busy) begin
      @(posedge aclk);
    end
    axi_read_busy = 1'b1;
    @(posedge aclk);
    #(DRIVE_DELAY);
    axi_araddr = cfg_address(1, 0);
    axi_arvalid = 1'b1;
    axi_rready = 1'b0;
    waiting_for = "read address taken before aresetn";
    forever begin
      @(posedge aclk);
      if (axi_arvalid && axi_arready) begin
        break;
      end
    end
    #(DRIVE_DELAY);
    axi_arvalid = 1'b0;
    waiting_for = "read data offered before aresetn";
    while (!axi_rvalid) begin
      @(posedge aclk);
    end
    assert_aclk_reset();
    axi_read_busy = 1'b0;
    unusable_before = unusable_seen;
    repeat (12) @(posedge aclk);
    release_aclk_reset_with_access();
    run_script(3);
    wait_group(2);
    wait_quiet(50);

    // next slot keeps the active settings
    phase = 4;
    wait_group(3);
    wait_quiet(200);
    reg_expect(REG_STATUS, 32'h0000_0040, 32'hFFFF_FFFF, "STATUS when idle");
    reg_expect(REG_ERROR, 32'h0, 32'hFFFF_FFFF, "ERROR");
    reg_expect(REG_UNUSABLE, 32'(unusable_seen[15:0]), 32'hFFFF_FFFF, "UNUSABLE count");

    // rst_n over one clock edge in a data-free slot whose counts clip. the beats in flight are
    // dropped, so no OVERFLOW may follow a clear that lands during the reset
    run_script(4);
    taken_before = u_grid.accepted;
    phase = 5;
    while (u_grid.accepted == taken_before) begin
      @(posedge clk);
    end
    // rst_n clears the active copies, so COMMIT is set again once this slot has started
    wait_cycles(20);
    run_script(5);
    wait_marks(1'b0, 2);
    reg_expect(REG_ERROR, 32'h4, 32'h4, "ERROR after the counts clipped");
    assert_clk_reset();
    fork
      reg_write(REG_ERROR, 32'h4);
    join_none
    u_grid.skip_gate = 6;
    u_est.skip_gate = 6;
    release_clk_reset();
    phase = 6;
    wait_group(4);
    idle_checks(4'b0100, 3'b000);
  endtask

  task automatic test_events();
    // register file rules
    axi_order_mode = 3;
    run_script(0);
    fork
      reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID read beside a write");
      reg_write(cfg_address(3, 2), 32'h0000_1234);
    join
    reg_expect(cfg_address(3, 2), 32'h0000_1234, 32'hFFFF_FFFF, "CFG2 after a write beside a read");
    reg_write(cfg_address(3, 2), 32'h0);
    start_sources();

    // COMMIT-taken events on both clk phases
    run_script(1);
    phase = 1;
    wait_group(0);
    reg_expect(commit_address(0), 32'h0, 32'hFFFF_FFFF, "COMMIT after an activation on aclk phase 0");
    run_script(2);
    phase = 2;
    wait_group(1);
    reg_expect(commit_address(0), 32'h0, 32'hFFFF_FFFF, "COMMIT after an activation on aclk phase 1");

    // INACTIVE events on both phases
    for (int p = 0; p < 2; p++) begin
      phase = 3 + p;
      wait_gate(3 + p);
      wait_cycles(40);
      reg_expect(REG_ERROR, 32'h2, 32'hFFFF_FFFF, $sformatf("ERROR after an inactive beat on phase %0d", p));
      reg_write(REG_ERROR, 32'h2);
      reg_expect(REG_ERROR, 32'h0, 32'hFFFF_FFFF, "ERROR after write-one-to-clear");
    end

    // ORDER events on both phases
    for (int p = 0; p < 2; p++) begin
      phase = 5 + p;
      wait_group(2 + p);
      wait_quiet(40);
      reg_expect(REG_ERROR, 32'h1, 32'hFFFF_FFFF, $sformatf("ERROR after an out-of-order beat on phase %0d", p));
      reg_write(REG_ERROR, 32'h1);
      reg_expect(REG_ERROR, 32'h0, 32'hFFFF_FFFF, "ERROR after write-one-to-clear");
    end

    // odd event counts, then rst_n alone
    run_script(3);
    phase = 7;
    wait_group(4);
    wait_gate(7);
    wait_quiet(40);
    reg_expect(REG_ERROR, 32'h3, 32'hFFFF_FFFF, "ERROR after the third order and inactive events");
    reg_write(REG_ERROR, 32'h3);
    reg_expect(commit_address(0), 32'h0, 32'hFFFF_FFFF, "COMMIT after the third activation");
    run_script(4);
    assert_clk_reset();
    wait_cycles(10);
    release_clk_reset();
    wait_cycles(30);
    reg_expect(REG_ERROR, 32'h0, 32'hFFFF_FFFF, "ERROR after rst_n alone with odd event counts");
    reg_expect(commit_address(0), 32'h1, 32'hFFFF_FFFF, "COMMIT after rst_n alone with an odd taken count");
    reg_expect(REG_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS after rst_n alone");

    // odd event counts again, then aresetn alone
    phase = 8;
    wait_group(5);
    wait_gate(8);
    wait_quiet(40);
    reg_expect(REG_ERROR, 32'h3, 32'hFFFF_FFFF, "ERROR after order and inactive events following rst_n");
    reg_write(REG_ERROR, 32'h3);
    reg_expect(commit_address(0), 32'h0, 32'hFFFF_FFFF, "COMMIT after the activation following rst_n");
    assert_aclk_reset();
    repeat (10) @(posedge aclk);
    release_aclk_reset();
    run_script(5);
    wait_cycles(30);
    reg_expect(commit_address(0), 32'h1, 32'hFFFF_FFFF, "COMMIT written in the first cycle after aresetn");
    reg_expect(REG_ERROR, 32'h0, 32'hFFFF_FFFF, "ERROR after aresetn alone with odd event counts");
    reg_expect(cfg_address(0, 0), 32'h0, 32'hFFFF_FFFF, "CFG0 after aresetn");

    // one more slot after both resets
    run_script(6);
    phase = 9;
    wait_group(6);
    reg_expect(commit_address(0), 32'h0, 32'hFFFF_FFFF, "COMMIT after the last activation");
    idle_checks(4'b0001, 3'b000);
  endtask

  task automatic test_carrier_edge();
    run_script(0);
    start_sources();
    for (int g = 0; g < 4; g++) begin
      wait_group(g);
    end
    idle_checks(4'b1111, 3'b000);
  endtask

  task automatic test_sources();
    run_script(0);
    cov_percent = 10;
    cov_long_stalls = 1;
    start_sources();
    for (int g = 0; g < 4; g++) begin
      wait_group(g);
    end
    idle_checks(4'b0111, 3'b100);
    reg_write(REG_ERROR, 32'h4);
    reg_expect(REG_ERROR, 32'h0, 32'hFFFF_FFFF, "ERROR after clearing OVERFLOW");
  endtask

  task automatic test_saturation();
    run_script(0);
    start_sources();
    for (int g = 0; g < 3; g++) begin
      wait_group(g);
    end
    idle_checks(4'b0111, 3'b100);
    reg_write(REG_ERROR, 32'h4);
    reg_expect(REG_ERROR, 32'h0, 32'hFFFF_FFFF, "ERROR after clearing OVERFLOW");
  endtask

  bit background_stop;

  task automatic background_registers();
    int number;
    logic [31:0] value;
    logic [31:0] masks [7];
    masks = '{32'h0003_FFFF, 32'h07FF_FFFF, 32'h0000_FFFF, 32'h00FF_0000, 32'h03FF_FFFF, 32'h3FFF_0FFF,
              32'h0000_FF3F};
    while (!background_stop) begin
      case (axi_next_random() % 4)
        0: reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID during traffic");
        1: reg_expect(REG_ERROR, 32'h0, 32'hFFFF_FFFF, "ERROR during traffic");
        2: reg_expect(REG_STATUS, 32'h0, 32'h0000_0001, "STATUS reset bit during traffic");
        default: begin
          number = int'(axi_next_random() % 7);
          value = axi_next_random();
          reg_write(cfg_address(3, number), value);
          reg_expect(cfg_address(3, number), value & masks[number], 32'hFFFF_FFFF, "pending CFG during traffic");
        end
      endcase
      repeat (int'(axi_next_random() % 20)) @(posedge aclk);
    end
  endtask

  task automatic test_backpressure();
    longint stall_start;
    run_script(0);
    u_grid.set_gaps(1, 30, 4, seed);
    u_est.set_gaps(1, 30, 4, seed * 7 + 3);
    cov_percent = 30;
    cov_long_stalls = 1;
    axi_response_delay = 1;
    axi_order_mode = 3;
    background_stop = 1'b0;
    fork
      background_registers();
    join_none
    start_sources();

    // hold the output while the other context finishes and starts its next slot
    wait_marks(1'b1, 1);
    cov_hold = 1;
    stall_start = cycle;
    wait_marks(1'b0, 1);
    waiting_for = "grid held at the next slot";
    while (cycle - u_grid.last_accept_cycle < 300 && cycle - stall_start < 6000) begin
      @(posedge clk);
    end
    $display("cov_ready held low for %0d cycles, grid idle for %0d cycles", cycle - stall_start,
             cycle - u_grid.last_accept_cycle);
    background_stop = 1'b1;
    wait_cycles(100);
    reg_expect(REG_STATUS, 32'h0000_00CA, 32'h0000_03CB, "STATUS with an output held and a drain waiting");
    background_stop = 1'b0;
    fork
      background_registers();
    join_none
    cov_hold = 0;
    for (int g = 0; g < 4; g++) begin
      wait_group(g);
    end
    background_stop = 1'b1;
    wait_cycles(100);
    reg_write(cfg_address(3, 0), 32'h0);
    idle_checks(4'b0011, 3'b000);
  endtask

  task automatic test_order_commit();
    logic [31:0] value;
    bit ok;

    // the next slot starts before COMMIT: the old settings stay
    run_script(0);
    start_sources();
    wait_group(0);
    wait_quiet(50);
    run_script(1);
    phase = 1;
    wait_marks(1'b0, 1);
    run_script(2);
    phase = 2;
    wait_group(1);
    wait_group(2);
    reg_expect(commit_address(0), 32'h0, 32'hFFFF_FFFF, "COMMIT after the committed slot started");

    // a clean slot of each context, then their estimates in another context order than the grid
    run_script(3);
    phase = 3;
    wait_group(3);
    wait_group(4);
    wait_quiet(50);
    phase = 4;
    waiting_for = "estimate beats in the wrong context order";
    for (int i = 0; i < 4000 && !u_est.gate_done(4); i++) begin
      @(posedge clk);
    end
    check(u_est.gate_done(4), $sformatf("estimate bus stopped with %0d beats of the wrong order left",
                                        u_est.remaining_in_gate(4)));
    wait_cycles(100);
    $display("grid after the order error: %0d beats of the gate left", u_grid.remaining_in_gate(4));
    reg_expect(REG_ERROR, 32'h1, 32'hFFFF_FFFF, "ERROR after estimates in another context order");

    // rst_n clears the stuck symbols, then the block runs again
    assert_clk_reset();
    u_grid.skip_gate = 5;
    u_est.skip_gate = 5;
    wait_cycles(10);
    release_clk_reset();
    wait_cycles(10);
    reg_expect(REG_ERROR, 32'h1, 32'hFFFF_FFFF, "ERROR kept through rst_n");
    reg_write(REG_ERROR, 32'h1);
    run_script(5);
    phase = 5;
    wait_group(5);
    reg_expect(commit_address(0), 32'h0, 32'hFFFF_FFFF, "COMMIT after the slot following rst_n");
    idle_checks(4'b0001, 3'b000);
  endtask

  task automatic test_drain_stall();
    // held for 124 cycles after bundle 8 of a 20-bundle output, while the next context's drain is due
    run_script(0);
    cov_stall_ctx = 0;
    cov_stall_bundle = 8;
    cov_stall_cycles = 124;
    start_sources();
    wait_groups(0, 2, 2000);
    check(cov_stall_cycle >= 0, "cov_ready was never held after bundle 8 of ctx 0");
    $display("cov_ready low for 124 cycles after cycle %0d", cov_stall_cycle);
    wait_quiet(50);

    // held before the first bundle of an 11-bundle output until the next drain has long been due
    cov_hold = 1;
    phase = 1;
    wait_gate(1);
    wait_cycles(300);
    $display("cov_ready low until cycle %0d, %0d bundles sent", cycle, cov_received);
    cov_hold = 0;
    wait_groups(2, 2, 2000);
    settled_checks(4'b0111, 3'b000, 1000);
  endtask

  // context 1's symbol fills the pilot buffer, and context 0's slot-first beat behind it is taken at
  // the pins and then waits until context 1's port-B pass, which comes 300 cycles late. The register
  // script runs from the take of that beat.
  task automatic late_pair(input int gate, input int script, input int mark);
    longint take;
    longint answered;
    int passes;
    phase = gate;
    fork
      begin
        wait_marks(1'b0, mark);
        take = u_grid.mark_cycle;
        run_script(script);
        answered = cycle;
      end
      begin
        wait_marks(1'b1, mark);
        wait_cycles(300);
        passes = u_est.pass_count;
        phase = gate + 1;
        for (int i = 0; i < 2000 && u_est.pass_count == passes; i++) begin
          @(posedge clk);
        end
      end
    join
    $display("context 0's first beat taken at cycle %0d, register script %0d answered by cycle %0d", take, script,
             answered);
    $display("context 1's port-B pass from cycle %0d to %0d", u_est.pass_first_cycle, u_est.pass_last_cycle);
  endtask

  task automatic test_activation_edge();
    // one slot of each context, context 0 with its first settings
    run_script(0);
    start_sources();
    wait_groups(0, 2, 2000);
    wait_quiet(50);

    // second settings committed when the first beat is taken, third settings written after it
    run_script(1);
    late_pair(1, 2, 1);
    wait_groups(2, 2, 2000);
    wait_quiet(50);
    run_script(3);

    // third settings not committed when the first beat is taken, COMMIT set after it
    late_pair(3, 4, 2);
    wait_groups(4, 2, 2000);
    wait_quiet(50);
    run_script(5);

    // the next slot takes the third settings
    phase = 5;
    wait_groups(6, 1, 2000);
    settled_checks(4'b0011, 3'b000, 1000);
    reg_expect(commit_address(0), 32'h0, 32'hFFFF_FFFF, "COMMIT after the slot that took the third settings");
  endtask

  task automatic test_source_change();
    longint take;
    int passes;

    // residual slot up to its eos port-B pass, then a data-free copy committed
    run_script(0);
    start_sources();
    wait_gate(0);
    run_script(1);

    // the data-free slot's first beat arrives during the residual slot's eos port-B pass
    passes = u_est.pass_count;
    phase = 1;
    wait_marks(1'b1, 1);
    phase = 2;
    wait_marks(1'b0, 1);
    take = u_grid.mark_cycle;
    waiting_for = "eos port-B pass";
    for (int i = 0; i < 2000 && u_est.pass_count == passes; i++) begin
      @(posedge clk);
    end
    $display("data-free slot's first beat taken at cycle %0d, residual eos port-B pass from cycle %0d to %0d", take,
             u_est.pass_first_cycle, u_est.pass_last_cycle);
    wait_groups(0, 2, 2000);
    settled_checks(4'b0001, 3'b000, 1000);
    reg_expect(commit_address(0), 32'h0, 32'hFFFF_FFFF, "COMMIT after the data-free slot started");
  endtask

  task automatic test_off_context();
    // one symbol on both buses while context 2 is off
    run_script(0);
    start_sources();
    waiting_for = "grid beats of the off context";
    while (!u_grid.gate_done(0)) begin
      @(posedge clk);
    end
    waiting_for = "estimate beats of the off context";
    for (int i = 0; i < 1000 && !u_est.gate_done(0); i++) begin
      @(posedge clk);
    end
    check(u_est.gate_done(0), $sformatf("estimate bus stopped with %0d beats of the off context's symbol left",
                                        u_est.remaining_in_gate(0)));
    wait_cycles(50);
    reg_expect(REG_ERROR, 32'h2, 32'hFFFF_FFFF, "ERROR after the off context's symbol");

    // settings committed, then five one-symbol slots
    run_script(1);
    phase = 1;
    wait_groups(0, 5, 3000);
    settled_checks(4'b0100, 3'b010, 1000);
  endtask

  // bench state and case files of one test
  task automatic start_test();
    test_start_cycle = cycle;
    test_failures = failures;
    phase = 0;
    waiting_for = "reset";
    cov_hold = 0;
    cov_percent = 0;
    cov_long_stalls = 0;
    cov_stall_left = 0;
    cov_stall_ctx = 0;
    cov_stall_bundle = 0;
    cov_stall_cycles = 0;
    cov_stall_cycle = -1;
    cov_received = 0;
    last_cov_cycle = cycle;
    axi_order_mode = 0;
    axi_response_delay = 0;
    background_stop = 1'b1;
    cov_random = 32'h2545_F491 ^ seed;
    axi_random = 32'h6C07_8965 ^ (seed << 3);
    u_grid.restart();
    u_est.restart();
    case_base = {case_folder, "/", test};
    u_grid.load({case_base, ".grid.hex"});
    u_est.load({case_base, ".est.hex"});
    load_expected({case_base, ".cov.hex"});
    for (int i = 0; i < REG_DEPTH; i++) begin
      reg_records[i] = {8'd0, OP_END, 52'd0};
    end
    $readmemh({case_base, ".reg.hex"}, reg_records);

    case (test)
      "workload": watchdog_cycles = 8000;
      "grid_half_rate": watchdog_cycles = 6000;
      "pilot_patterns": watchdog_cycles = 8000;
      "contexts": watchdog_cycles = 16000;
      "resets": watchdog_cycles = 12000;
      "events": watchdog_cycles = 12000;
      "carrier_edge": watchdog_cycles = 10000;
      "sources": watchdog_cycles = 8000;
      "backpressure": watchdog_cycles = 20000;
      "order_commit": watchdog_cycles = 14000;
      "saturation": watchdog_cycles = 8000;
      "drain_stall": watchdog_cycles = 8000;
      "activation_edge": watchdog_cycles = 14000;
      "source_change": watchdog_cycles = 6000;
      "off_context": watchdog_cycles = 8000;
      default: watchdog_cycles = 1000;
    endcase

    // optional random gaps on both input buses for any test
    if ($value$plusargs("gaps=%d", gap_percent)) begin
      u_grid.set_gaps(1, gap_percent, 4, seed);
      u_est.set_gaps(1, gap_percent, 4, seed * 7 + 3);
    end
  endtask

  // run
  initial begin
    string tests;
    string names[$];
    int from;

    failures = 0;
    phase = 0;
    watchdog_cycles = 0;
    test_start_cycle = 0;
    waiting_for = "reset";
    checks_on = 1'b0;
    clk_release_edges = 0;
    aclk_release_edges = 0;
    cov_hold = 0;
    cov_percent = 0;
    cov_long_stalls = 0;
    cov_stall_left = 0;
    cov_received = 0;
    unusable_seen = 0;
    last_cov_cycle = 0;
    cov_pending = 1'b0;
    cov_open = 1'b0;
    cov_open_ctx = 0;
    axi_order_mode = 0;
    axi_response_delay = 0;
    axi_write_busy = 1'b0;
    axi_read_busy = 1'b0;
    axi_awvalid = 1'b0;
    axi_awaddr = '0;
    axi_awprot = '0;
    axi_wvalid = 1'b0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_bready = 1'b0;
    axi_arvalid = 1'b0;
    axi_araddr = '0;
    axi_arprot = '0;
    axi_rready = 1'b0;
    cov_ready = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    rst_n = 1'b1;
    aresetn = 1'b1;

    // +test= names one test or several separated by commas, each run from a reset of both domains
    if (!$value$plusargs("test=%s", tests)) begin
      tests = "workload";
    end
    from = 0;
    for (int i = 0; i <= tests.len(); i++) begin
      if (i == tests.len() || tests[i] == ",") begin
        names.push_back(tests.substr(from, i - 1));
        from = i + 1;
      end
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("cases=%s", case_folder)) begin
      case_folder = "tests/cases";
    end

    // power-on reset of both domains
    #(0.1);
    rst_n = 1'b0;
    aresetn = 1'b0;
    #(0.05);
    checks_on = 1'b1;

    foreach (names[n]) begin
      test = names[n];
      if (n > 0) begin
        @(posedge clk);
        #(0.4 * period_ns);
        rst_n = 1'b0;
        aresetn = 1'b0;
      end
      start_test();
      repeat (8) @(posedge clk);
      release_clk_reset();
      release_aclk_reset();
      repeat (6) @(posedge clk);
      waiting_for = "test start";

      case (test)
        "workload": test_workload();
        "grid_half_rate": test_grid_half_rate();
        "pilot_patterns": test_pilot_patterns();
        "contexts": test_contexts();
        "resets": test_resets();
        "events": test_events();
        "carrier_edge": test_carrier_edge();
        "sources": test_sources();
        "backpressure": test_backpressure();
        "order_commit": test_order_commit();
        "saturation": test_saturation();
        "drain_stall": test_drain_stall();
        "activation_edge": test_activation_edge();
        "source_change": test_source_change();
        "off_context": test_off_context();
        default: fail($sformatf("unknown test '%s'", test));
      endcase

      check(u_grid.at_end() && u_est.at_end(), $sformatf("stimulus not consumed: grid record %0d, estimate record %0d",
                                                          u_grid.position, u_est.position));
      $display("%s: %0d grid and %0d estimate beats taken, %0d cov outputs, %0d cycles, %0d checks failed", test,
               u_grid.accepted, u_est.accepted, cov_received, cycle - test_start_cycle, failures - test_failures);
    end

    if (failures == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL %s: %0d checks failed", tests, failures);
      $error("bench failed");
      $finish;
    end
  end

endmodule
