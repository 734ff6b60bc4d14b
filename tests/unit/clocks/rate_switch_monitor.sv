// Rate-switch measurement at the mux output: every high and low phase of core_clk, and
// the time from each select change to the first edge of the new clock. It sees only
// ports and one select net, so a netlist bench can bind it the same way.

`timescale 1ps/1fs

module rate_switch_monitor #(
  parameter real PERIOD_25_PS   = 1004.694,
  parameter real PERIOD_12_PS   = 2009.388,
  parameter real MIN_PHASE_PS   = 500.0,
  parameter real MAX_SWITCH_12  = 8.0
) (
  input logic core_clk,
  input logic select_25g,
  input logic check_phases,
  input logic scan_mode
);

  realtime last_edge;
  realtime last_rise;
  realtime select_time;
  real     phase;
  real     period_new;
  real     interval;
  logic    target_25g;
  logic    waiting;
  realtime pending_rise;
  logic    pending;

  real     min_high = 1.0e9;
  real     min_low = 1.0e9;
  real     max_switch = 0.0;
  real     min_switch = 1.0e9;
  int      switches = 0;
  int      phase_errors = 0;
  int      switch_errors = 0;

  // Phases by state: steady at 25G, steady at 12.5G, switching
  real     state_high [3] = '{1.0e9, 1.0e9, 1.0e9};
  real     state_low [3] = '{1.0e9, 1.0e9, 1.0e9};
  int      state;

  initial begin
    last_edge = 0.0;
    last_rise = 0.0;
    waiting = 1'b0;
    pending = 1'b0;
  end

  // Phases
  always @(core_clk) begin
    phase = $realtime - last_edge;
    if (check_phases && !scan_mode && last_edge > 0.0) begin
      state = waiting ? 2 : select_25g ? 0 : 1;
      if (core_clk == 1'b0) begin
        if (phase < min_high) min_high = phase;
        if (phase < state_high[state]) state_high[state] = phase;
      end else begin
        if (phase < min_low) min_low = phase;
        if (phase < state_low[state]) state_low[state] = phase;
      end
      if (phase < MIN_PHASE_PS) begin
        phase_errors++;
        $display("MONITOR phase of %0.2f ps ending at %0.2f ps (core_clk now %b)", phase,
                 $realtime, core_clk);
      end
    end
    last_edge = $realtime;
  end

  // Select changes
  always @(select_25g) begin
    if (!scan_mode && $realtime > 0.0) begin
      select_time = $realtime;
      target_25g = select_25g;
      period_new = select_25g ? PERIOD_25_PS : PERIOD_12_PS;
      waiting = 1'b1;
      pending = 1'b0;
    end
  end

  // The switch ends at the first rising edge that is followed by a full period of the new
  // clock. The old clock may still pass one edge after the select change.
  always @(posedge core_clk) begin
    if (waiting) begin
      if (pending) begin
        interval = $realtime - pending_rise;
        if (interval > 0.95 * period_new && interval < 1.05 * period_new) begin
          record_switch(pending_rise - select_time);
          waiting = 1'b0;
          pending = 1'b0;
        end else begin
          pending_rise = $realtime;
        end
      end else if ($realtime > select_time) begin
        pending_rise = $realtime;
        pending = 1'b1;
      end
    end
    last_rise = $realtime;
  end

  function automatic void record_switch(real span_ps);
    real cycles;
    cycles = span_ps / PERIOD_12_PS;
    switches++;
    if (cycles > max_switch) max_switch = cycles;
    if (cycles < min_switch) min_switch = cycles;
    if (cycles > MAX_SWITCH_12) begin
      switch_errors++;
      $display("MONITOR switch to %s took %0.3f rx_clk12 cycles", target_25g ? "25G" : "12.5G",
               cycles);
    end
  endfunction

  // Abandon a measurement that the caller cuts short, such as a reset mid-switch
  function automatic void cancel();
    waiting = 1'b0;
    pending = 1'b0;
  endfunction

  function automatic void report(string name);
    $display("MONITOR %s: %0d switches, %0.3f to %0.3f rx_clk12 cycles, min high %0.3f ps, min low %0.3f ps, %0d phase and %0d switch errors",
             name, switches, min_switch, max_switch, min_high, min_low, phase_errors,
             switch_errors);
  endfunction

endmodule
