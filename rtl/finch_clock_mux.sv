// dclk source select between dpll_clk and fclk, glitch-free.
// Each source passes a kit clock gate whose enable is made in that source's own clock, and
// a leg is enabled only after the other leg's enable has been seen low, so the OR of the two
// gated clocks never carries a shortened phase. A third gate passes test_clk in test mode.
// ahb_hresetn clears every flip-flop here asynchronously because dpll_clk may be stopped. The
// dpll_clk flip-flops and the dclk domain take it from a registered copy on fclk.
module finch_clock_mux (
  input  logic fclk,
  input  logic dpll_clk,
  input  logic test_clk,
  input  logic test_mode,
  input  logic ahb_hresetn,
  input  logic low_rate,
  output logic dclk,
  output logic fclk_leg,
  output logic dpll_leg,
  output logic ahb_reset_copy
);

  // The leg flip-flops are DFFASRHQNx1 cells, which have only an inverted output. Each one is
  // cleared through RESETN or SETN, whichever leaves its QN at the value named in the
  // comment, and the two stages of a synchronizer alternate so that no inverter sits
  // between them.

  logic clear_n;
  logic dpll_clear_n;
  logic low_rate_stage_n;
  logic fclk_wanted;
  logic fclk_enable;
  logic fclk_enable_next_n;
  logic dpll_request;
  logic dpll_request_next_n;
  logic dpll_request_delay_n;
  logic dpll_request_delayed;
  logic dpll_seen_stage_n;
  logic dpll_stage_n;
  logic dpll_enable;
  logic dpll_gated;
  logic fclk_gated;
  logic test_gated;

  // AHB reset copy, 1 while the reset is asserted. ahb_hresetn arrives late in the fclk cycle,
  // so a clear in another clock taken straight from the port could not meet the crossing bound.
  // Test mode holds the copy's input at 1, so the copy stays released in scan: the dpll leg is
  // held cleared by test_mode itself, and the dclk domain takes its reset from dclk_rst_n alone.
  // In shift the port is a test_clk input whose budget alone exceeds the 1,000 ps bound of the
  // crossing into fclk, and the held input removes that path.
  logic ahb_reset_copy_input;

  assign ahb_reset_copy_input = ahb_hresetn | test_mode;

  DFFHQNx1_ASAP7_75t_SL u_ahb_reset_copy (
    .CLK (fclk),
    .D   (ahb_reset_copy_input),
    .QN  (ahb_reset_copy)
  );

  // Test mode holds both legs off
  assign clear_n = ahb_hresetn & ~test_mode;
  assign dpll_clear_n = ~ahb_reset_copy & ~test_mode;

  // Rate select, cleared to dpll not selected (fclk_wanted 1)
  DFFASRHQNx1_ASAP7_75t_SL u_select_sync_a (
    .CLK    (fclk),
    .D      (low_rate),
    .RESETN (1'b1),
    .SETN   (clear_n),
    .QN     (low_rate_stage_n)
  );

  DFFASRHQNx1_ASAP7_75t_SL u_select_sync_b (
    .CLK    (fclk),
    .D      (low_rate_stage_n),
    .RESETN (clear_n),
    .SETN   (1'b1),
    .QN     (fclk_wanted)
  );

  // dpll leg enable seen in fclk, cleared to 0
  DFFASRHQNx1_ASAP7_75t_SL u_dpll_seen_sync_a (
    .CLK    (fclk),
    .D      (dpll_enable),
    .RESETN (clear_n),
    .SETN   (1'b1),
    .QN     (dpll_seen_stage_n)
  );

  DFFASRHQNx1_ASAP7_75t_SL u_dpll_seen_sync_b (
    .CLK    (fclk),
    .D      (dpll_seen_stage_n),
    .RESETN (1'b1),
    .SETN   (clear_n),
    .QN     (dpll_leg)
  );

  // fclk leg enable, cleared to 0. A dpll request withdrawn before it was seen may still be
  // passing the dpll_clk synchronizer, so the leg also waits until the request has been low for
  // two more fclk edges, which at the nominal dpll_clk covers the last such pulse.
  assign fclk_enable_next_n = ~fclk_wanted | dpll_leg | dpll_request | ~dpll_request_delay_n | dpll_request_delayed;

  DFFASRHQNx1_ASAP7_75t_SL u_fclk_enable (
    .CLK    (fclk),
    .D      (fclk_enable_next_n),
    .RESETN (1'b1),
    .SETN   (clear_n),
    .QN     (fclk_enable)
  );

  assign fclk_leg = fclk_enable;

  // dpll leg request, cleared to 0
  assign dpll_request_next_n = fclk_wanted | fclk_enable;

  DFFASRHQNx1_ASAP7_75t_SL u_dpll_request (
    .CLK    (fclk),
    .D      (dpll_request_next_n),
    .RESETN (1'b1),
    .SETN   (clear_n),
    .QN     (dpll_request)
  );

  // dpll request history, cleared to 0
  DFFASRHQNx1_ASAP7_75t_SL u_dpll_request_delay_a (
    .CLK    (fclk),
    .D      (dpll_request),
    .RESETN (clear_n),
    .SETN   (1'b1),
    .QN     (dpll_request_delay_n)
  );

  DFFASRHQNx1_ASAP7_75t_SL u_dpll_request_delay_b (
    .CLK    (fclk),
    .D      (dpll_request_delay_n),
    .RESETN (1'b1),
    .SETN   (clear_n),
    .QN     (dpll_request_delayed)
  );

  // dpll leg enable in dpll_clk, cleared to 0
  DFFASRHQNx1_ASAP7_75t_SL u_dpll_sync_a (
    .CLK    (dpll_clk),
    .D      (dpll_request),
    .RESETN (dpll_clear_n),
    .SETN   (1'b1),
    .QN     (dpll_stage_n)
  );

  DFFASRHQNx1_ASAP7_75t_SL u_dpll_sync_b (
    .CLK    (dpll_clk),
    .D      (dpll_stage_n),
    .RESETN (1'b1),
    .SETN   (dpll_clear_n),
    .QN     (dpll_enable)
  );

  // Leg gates
  ICGx2_ASAP7_75t_SL u_dpll_gate (
    .CLK  (dpll_clk),
    .ENA  (dpll_enable),
    .SE   (1'b0),
    .GCLK (dpll_gated)
  );

  ICGx2_ASAP7_75t_SL u_fclk_gate (
    .CLK  (fclk),
    .ENA  (fclk_enable),
    .SE   (1'b0),
    .GCLK (fclk_gated)
  );

  ICGx2_ASAP7_75t_SL u_test_gate (
    .CLK  (test_clk),
    .ENA  (test_mode),
    .SE   (1'b0),
    .GCLK (test_gated)
  );

  // dclk root
  OR3x4_ASAP7_75t_SL u_dclk_or (
    .A (dpll_gated),
    .B (fclk_gated),
    .C (test_gated),
    .Y (dclk)
  );

endmodule
