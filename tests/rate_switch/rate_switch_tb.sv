// Rate-switch simulation of bsync: switch time and core_clk phases at the mux output

`timescale 1ps/1fs

`include "probes.svh"

module rate_switch_tb;

  localparam real HALF_25 = 502.347;
  localparam real HALF_12 = 1004.694;
  localparam real WORD_PS = 2.0 * HALF_25;
  localparam real HALF_ACLK = 1000.0;
  localparam real DRIVE_PS = 100.0;

  logic         rx_clk25 = 1'b0;
  logic         rx_clk12 = 1'b0;
  logic         aclk = 1'b0;
  logic         scan_clk = 1'b0;
  logic         scan_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic         core_rst_n = 1'b0;
  logic         aresetn = 1'b0;
  logic [99:0]  phy_data = '0;
  logic         mac_tb_sync = 1'b0;
  logic         mac_desc_valid = 1'b0;
  logic [63:0]  mac_desc_data = '0;
  logic [11:0]  s_axi_awaddr = '0;
  logic         s_axi_awvalid = 1'b0;
  logic [31:0]  s_axi_wdata = '0;
  logic [3:0]   s_axi_wstrb = '0;
  logic         s_axi_wvalid = 1'b0;
  logic         s_axi_bready = 1'b1;
  logic [11:0]  s_axi_araddr = '0;
  logic         s_axi_arvalid = 1'b0;
  logic         s_axi_rready = 1'b1;

  wire          mac_clk;
  wire          mac_desc_ready;
  wire          mac_stat_valid;
  wire [2:0]    mac_stat_code;
  wire [7:0]    mac_stat_tag;
  wire [15:0]   mac_stat_info;
  wire          s_axi_awready;
  wire          s_axi_wready;
  wire [1:0]    s_axi_bresp;
  wire          s_axi_bvalid;
  wire          s_axi_arready;
  wire [31:0]   s_axi_rdata;
  wire [1:0]    s_axi_rresp;
  wire          s_axi_rvalid;
  wire          ldpc_clk;
  wire [99:0]   ldpc_data;
  wire          ldpc_valid;
  wire          ldpc_cw_start;
  wire [7:0]    ldpc_tag;
  wire [15:0]   scan_out;

  bsync dut (
    .rx_clk25       (rx_clk25),
    .rx_clk12       (rx_clk12),
    .phy_data       (phy_data),
    .core_rst_n     (core_rst_n),
    .mac_clk        (mac_clk),
    .mac_tb_sync    (mac_tb_sync),
    .mac_desc_valid (mac_desc_valid),
    .mac_desc_ready (mac_desc_ready),
    .mac_desc_data  (mac_desc_data),
    .mac_stat_valid (mac_stat_valid),
    .mac_stat_code  (mac_stat_code),
    .mac_stat_tag   (mac_stat_tag),
    .mac_stat_info  (mac_stat_info),
    .aclk           (aclk),
    .aresetn        (aresetn),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .ldpc_clk       (ldpc_clk),
    .ldpc_data      (ldpc_data),
    .ldpc_valid     (ldpc_valid),
    .ldpc_cw_start  (ldpc_cw_start),
    .ldpc_tag       (ldpc_tag),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Measurement at the mux output
  // The select probe is held at 25G until the power-up reset is over, so that the
  // monitor counts only real switches.
  logic measuring = 1'b0;
  logic check_phases = 1'b0;
  wire  mux_out = `MUX_OUT;
  wire  select_net = `SELECT_25G;
  wire  select_probe = measuring ? select_net : 1'b1;

  rate_switch_monitor #(
    .PERIOD_25_PS (WORD_PS),
    .PERIOD_12_PS (2.0 * WORD_PS)
  ) monitor (
    .core_clk     (mux_out),
    .select_25g   (select_probe),
    .check_phases (check_phases),
    .scan_mode    (scan_mode)
  );

  int select_changes = 0;

  always @(select_probe) begin
    if (measuring) begin
      select_changes++;
      $display("SELECT %s at %0.3f ps", select_probe ? "25G" : "12.5G", $realtime);
    end
  end

  // Clocks
  // Both rate clocks come from one PLL, so rx_clk12 keeps a fixed offset to rx_clk25.
  real offset_ps;
  int  seed;

  initial begin
    if (!$value$plusargs("offset_ps=%f", offset_ps)) offset_ps = 333.0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
  end

  initial begin
    forever #(HALF_25) rx_clk25 = !rx_clk25;
  end

  initial begin
    #(offset_ps + 0.0);
    forever #(HALF_12) rx_clk12 = !rx_clk12;
  end

  initial begin
    #(317.0);
    forever #(HALF_ACLK) aclk = !aclk;
  end

  // MAC side
  // Inputs change DRIVE_PS after a mac_clk edge, and ready is taken as it stood at the edge.
  realtime sync_time = 0.0;
  int      errors = 0;

  task automatic mac_edge();
    @(posedge mac_clk);
    #(DRIVE_PS);
  endtask

  task automatic sync_timebase();
    mac_edge();
    mac_tb_sync = 1'b1;
    @(posedge mac_clk);
    sync_time = $realtime;
    #(DRIVE_PS);
    mac_tb_sync = 1'b0;
  endtask

  function automatic real word_time_ps(int word);
    return sync_time + real'(word) * WORD_PS;
  endfunction

  function automatic logic [63:0] descriptor(int start, int tag, logic rate);
    logic [63:0] value;
    value = '0;
    value[31:0] = 32'(start);
    value[39:32] = 8'(tag);
    value[43:40] = 4'd0;
    value[44] = rate;
    value[56:45] = 12'd1;
    return value;
  endfunction

  task automatic send(logic [63:0] value);
    logic taken;
    mac_desc_data = value;
    mac_desc_valid = 1'b1;
    taken = 1'b0;
    while (!taken) begin
      @(posedge mac_clk);
      taken = mac_desc_ready === 1'b1;
      #(DRIVE_PS);
    end
    mac_desc_valid = 1'b0;
  endtask

  task automatic wait_until(realtime at);
    if (at > $realtime) begin
      #(at - $realtime);
    end
  endtask

  task automatic core_reset(real hold_ps);
    core_rst_n = 1'b0;
    #(hold_ps);
    core_rst_n = 1'b1;
    wait (mac_desc_ready === 1'b1);
    repeat (8) mac_edge();
  endtask

  // One round: a sync, then bursts of alternating rate from 12.5G on, each one codeword
  // long with a window of zero samples that ends in MISSED. The gaps leave the MAC's
  // 64 word times after the burst's last sample at 12.5G (about 1,420 word times after its
  // start) and at 25G (about 710).
  int tag = 0;
  int last_start;

  task automatic round(int bursts);
    int start;
    logic rate;
    sync_timebase();
    start = 300;
    rate = 1'b0;
    for (int k = 0; k < bursts; k++) begin
      send(descriptor(start, tag, rate));
      tag++;
      last_start = start;
      start += rate ? 900 : 1600;
      rate = !rate;
    end
  endtask

  // Scenario
  real hold_ps;
  real delay_ps;

  initial begin
    $display("RATE offset_ps %0.3f seed %0d", offset_ps, seed);
    void'($urandom(seed));
    #(50000.0);
    aresetn = 1'b1;
    #(1234.0);
    core_rst_n = 1'b1;
    wait (mac_desc_ready === 1'b1);
    repeat (16) mac_edge();
    if (select_net !== 1'b1) begin
      errors++;
      $display("ERROR select probe reads %b at 25G after reset", select_net);
    end
    measuring = 1'b1;
    check_phases = 1'b1;

    // Mid-burst core reset at 12.5G, twice, at unrelated phases
    round(5);
    wait_until(word_time_ps(last_start + 200) + real'($urandom_range(0, 2000)));
    hold_ps = real'($urandom_range(5000, 30000));
    $display("RESET mid-burst at 12.5G at %0.3f ps for %0.3f ps", $realtime, hold_ps);
    core_reset(hold_ps);

    round(3);
    wait_until(word_time_ps(last_start + 400) + real'($urandom_range(0, 2000)));
    hold_ps = real'($urandom_range(5000, 30000));
    $display("RESET mid-burst at 12.5G at %0.3f ps for %0.3f ps", $realtime, hold_ps);
    core_reset(hold_ps);

    // Core reset while a switch to 12.5G runs
    // The reset follows the select change by up to 2 ns, well inside the switch. The
    // select changes later on a netlist than on the RTL, by the core_clk tree and the
    // register delays, so a time counted from the burst start could land before it.
    round(1);
    delay_ps = real'($urandom_range(0, 2000));
    wait (select_probe === 1'b0);
    #(delay_ps);
    hold_ps = real'($urandom_range(5000, 30000));
    $display("RESET mid-switch at %0.3f ps for %0.3f ps", $realtime, hold_ps);
    core_reset(hold_ps);
    repeat (200) mac_edge();

    // Results
    // Twelve select changes are made, and the switch to 12.5G cut short by the last reset
    // never completes.
    monitor.report("rate_switch");
    if (select_changes != 12) begin
      errors++;
      $display("ERROR %0d select changes seen, 12 expected", select_changes);
    end
    if (monitor.switches != 11) begin
      errors++;
      $display("ERROR %0d switches completed, 11 expected", monitor.switches);
    end
    if (monitor.waiting) begin
      errors++;
      $display("ERROR a switch never completed");
    end
    errors += monitor.phase_errors + monitor.switch_errors;
    $display("FIGURE switch_max_rx12_cycles %0.3f", monitor.max_switch);
    $display("FIGURE core_clk_min_phase_ps %0.3f",
             monitor.min_high < monitor.min_low ? monitor.min_high : monitor.min_low);
    $display("FIGURE core_clk_min_high_ps %0.3f", monitor.min_high);
    $display("FIGURE core_clk_min_low_ps %0.3f", monitor.min_low);
    $display("FIGURE core_clk_25g_min_high_ps %0.3f", monitor.state_high[0]);
    $display("FIGURE core_clk_25g_min_low_ps %0.3f", monitor.state_low[0]);
    $display("FIGURE core_clk_12g5_min_high_ps %0.3f", monitor.state_high[1]);
    $display("FIGURE core_clk_12g5_min_low_ps %0.3f", monitor.state_low[1]);
    $display("FIGURE core_clk_switching_min_high_ps %0.3f", monitor.state_high[2]);
    $display("FIGURE core_clk_switching_min_low_ps %0.3f", monitor.state_low[2]);
    if (errors == 0) begin
      $display("RATE PASS");
    end else begin
      $display("RATE FAIL (%0d errors)", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(4.0e7);
    $display("ERROR watchdog");
    $display("RATE FAIL (watchdog)");
    $finish;
  end

endmodule
