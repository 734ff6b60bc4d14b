// Glitch-free three-input clock mux for core_clk. Each rate side requests its clock only
// when the select points at it and the other side's enable is seen low, passes the request
// through two falling-edge flops on its own clock, and opens its gate on the result, so one
// side has stopped after a full high phase before the other starts. A core reset clears the
// rx_clk12 side at once, so the rx_clk25 side starts within two rx_clk25 cycles even from
// unknown power-up state. scan_mode closes both rate gates at once and opens the scan_clk
// side through its own two flops.

module bsync_clock_mux (
  input  logic clk_25,
  input  logic clk_12,
  input  logic clk_scan,
  input  logic sync_clk_25,
  input  logic sync_clk_12,
  input  logic select_25g,
  input  logic core_rst_n,
  input  logic scan_mode,
  input  logic scan_en,
  output logic enable_25,
  output logic enable_12,
  output logic clk_out
);

  logic request_25;
  logic request_12;
  logic reset_12;
  logic gate_enable_25;
  logic gate_enable_12;
  logic enable_scan;
  logic gated_25;
  logic gated_12;
  logic gated_scan;

  // Rate side requests
  assign request_25 = select_25g && !enable_12;
  assign request_12 = !select_25g && !enable_25;

  // rx_clk12 side reset
  // It comes from the pin and is held off in scan_mode. It asserts at any phase, but the
  // gate's latch only follows its enable while rx_clk12 is low, so no high phase is cut.
  assign reset_12 = !core_rst_n && !scan_mode;

  // Rate side synchronizers
  // These run on scan_clk in scan_mode, and their outputs are masked with scan_mode at
  // the gates rather than trusted. The rx_clk25 side sits on the chains. The rx_clk12
  // side has an asynchronous reset, so the scan stage leaves it out.
  bsync_sync #(
    .STAGES  (2),
    .FALLING (1'b1)
  ) u_sync_25 (
    .clk   (sync_clk_25),
    .clear (1'b0),
    .reset (1'b0),
    .d     (request_25),
    .q     (enable_25)
  );

  bsync_sync #(
    .STAGES  (2),
    .FALLING (1'b1)
  ) u_sync_12 (
    .clk   (sync_clk_12),
    .clear (1'b0),
    .reset (reset_12),
    .d     (request_12),
    .q     (enable_12)
  );

  // Scan side synchronizer
  // Its flops enable scan_clk itself, so they must stay out of the chains.
  bsync_sync #(
    .STAGES  (2),
    .FALLING (1'b1)
  ) u_sync_scan (
    .clk   (clk_scan),
    .clear (1'b0),
    .reset (1'b0),
    .d     (scan_mode),
    .q     (enable_scan)
  );

  // Side gates
  // The rate gates get no test enable, because scan_en must never open a rate clock.
  assign gate_enable_25 = enable_25 && !scan_mode;
  assign gate_enable_12 = enable_12 && !scan_mode;

  bsync_clock_gate u_gate_25 (
    .clk         (clk_25),
    .enable      (gate_enable_25),
    .test_enable (1'b0),
    .gated_clk   (gated_25)
  );

  bsync_clock_gate u_gate_12 (
    .clk         (clk_12),
    .enable      (gate_enable_12),
    .test_enable (1'b0),
    .gated_clk   (gated_12)
  );

  bsync_clock_gate u_gate_scan (
    .clk         (clk_scan),
    .enable      (enable_scan),
    .test_enable (scan_en),
    .gated_clk   (gated_scan)
  );

  // Combining gate
  // It is two NOR3 stages, not an OR3, so that the rising and the falling edge each pass
  // one slow three-PMOS rise and the 25G duty cycle keeps its 2.35 ps budget.
  bsync_clock_or u_combine (
    .clk_a   (gated_25),
    .clk_b   (gated_12),
    .clk_c   (gated_scan),
    .clk_out (clk_out)
  );

endmodule
