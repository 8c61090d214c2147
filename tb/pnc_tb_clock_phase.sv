// Clock phase monitor
`timescale 1ns / 1ps

module pnc_tb_clock_phase;

  localparam int BIN_PS = 10;
  localparam int BINS = 100;

  // Phase of each hclk rising edge after the clk rising edge before it
  real last_clk_ns = -1.0;
  real clk_period_ns = 0.0;
  longint hclk_edges = 0;
  longint clk_edges_since_hclk = 0;
  longint period_edge_counts [5];
  int phase_hits_ps [1000];
  int bin_hits [BINS];
  real phase_min_ps = 1.0e9;
  real phase_max_ps = -1.0;

  always @(posedge pnc_tb.clk) begin
    if (last_clk_ns >= 0.0) begin
      clk_period_ns = $realtime - last_clk_ns;
    end
    last_clk_ns = $realtime;
    clk_edges_since_hclk++;
  end

  // Record the phase and the clk edges that fell in the hclk period before
  always @(posedge pnc_tb.hclk) begin
    real phase_ps;
    int whole_ps;
    if (last_clk_ns >= 0.0) begin
      phase_ps = ($realtime - last_clk_ns) * 1000.0;
      whole_ps = int'(phase_ps);
      if (whole_ps >= 0 && whole_ps < 1000) begin
        phase_hits_ps[whole_ps]++;
      end
      if (whole_ps / BIN_PS < BINS) begin
        bin_hits[whole_ps / BIN_PS]++;
      end
      if (phase_ps < phase_min_ps) begin
        phase_min_ps = phase_ps;
      end
      if (phase_ps > phase_max_ps) begin
        phase_max_ps = phase_ps;
      end
      if (hclk_edges > 0 && clk_edges_since_hclk < 5) begin
        period_edge_counts[clk_edges_since_hclk]++;
      end
    end
    hclk_edges++;
    clk_edges_since_hclk = 0;
  end

  // Report the coverage when the bench ends
  final begin
    int distinct_ps;
    int distinct_bins;
    distinct_ps = 0;
    distinct_bins = 0;
    foreach (phase_hits_ps[i]) begin
      if (phase_hits_ps[i] > 0) begin
        distinct_ps++;
      end
    end
    foreach (bin_hits[i]) begin
      if (bin_hits[i] > 0) begin
        distinct_bins++;
      end
    end
    $display("PHASE hclk_edges %0d clk_period_ps %.1f", hclk_edges, clk_period_ns * 1000.0);
    $display("PHASE distinct_1ps %0d distinct_%0dps_bins %0d of %0d min_ps %.1f max_ps %.1f", distinct_ps, BIN_PS,
             distinct_bins, int'(clk_period_ns * 1000.0 + BIN_PS - 1) / BIN_PS, phase_min_ps, phase_max_ps);
    $display("PHASE hclk_periods_with_clk_edges 2:%0d 3:%0d 4:%0d", period_edge_counts[2], period_edge_counts[3],
             period_edge_counts[4]);
  end

endmodule
