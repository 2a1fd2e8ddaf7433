module decon_tables (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         table_write_valid,
  input  logic [2:0]   table_write_type,
  input  logic [63:0]  table_write_data,
  input  logic         table_write_commit,
  output logic         tables_busy,

  input  logic [6:0]   zone_tx,
  output logic [3:0]   zone_entry,
  input  logic [3:0]   gamma_index,
  output logic [15:0]  gamma,
  output logic [255:0] window_coefficients,
  output logic [511:0] window_spectrum
);

  localparam logic [2:0] TYPE_ZONE = 3'd3;
  localparam logic [2:0] TYPE_WINDOW = 3'd4;
  localparam logic [2:0] TYPE_NOISE = 3'd5;

  // sine-squared window, min(65535, round(2^16 sin^2(pi (n + 0.5) / 16)))
  localparam logic [255:0] WINDOW_DEFAULT = {
    16'd630, 16'd5522, 16'd14563, 16'd26375, 16'd39161, 16'd50973, 16'd60014, 16'd64906,
    16'd64906, 16'd60014, 16'd50973, 16'd39161, 16'd26375, 16'd14563, 16'd5522, 16'd630
  };

  // round(2^14 cos(2 pi n / 16)), n = 15 down to 0
  localparam logic [255:0] COSINE = {
    16'sd15137, 16'sd11585, 16'sd6270, 16'sd0, -16'sd6270, -16'sd11585, -16'sd15137, -16'sd16384,
    -16'sd15137, -16'sd11585, -16'sd6270, 16'sd0, 16'sd6270, 16'sd11585, 16'sd15137, 16'sd16384
  };

  // spectrum of the default window, k = 15 down to 0, each {im, re}
  localparam logic [511:0] SPECTRUM_DEFAULT = {
    {16'sd1598, -16'sd8035}, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0,
    32'd0, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0, {-16'sd1598, -16'sd8035}, {16'sd0, 16'sd16384}
  };

  logic [271:0]      staging;
  logic              staging_clk;
  logic              commit_pending;
  logic [2:0]        commit_type;
  logic [259:0]      zone_table;
  logic [255:0]      window;
  logic [255:0]      noise;
  logic [511:0]      spectrum;
  logic              zone_commit;
  logic              window_commit;
  logic              noise_commit;
  logic              zone_clk;
  logic              window_clk;
  logic              noise_clk;
  logic              spectrum_clk;

  logic              mac_run;
  logic [10:0]       mac_step;
  logic [3:0]        step_k;
  logic              step_part;
  logic [1:0]        step_pass;
  logic [3:0]        step_c;
  logic [3:0]        step_index;
  logic [3:0]        product_kc;

  logic              load_valid;
  logic [3:0]        load_nibble;
  logic signed [15:0] load_twiddle;
  logic              load_first;
  logic              load_start;
  logic              load_end;

  logic              term_valid;
  logic signed [20:0] term;
  logic              term_first;
  logic              term_start;
  logic              term_end;

  logic signed [35:0] accumulator;
  logic signed [35:0] accumulator_base;
  logic              result_valid;
  logic signed [16:0] result_wide;
  logic [15:0]       result;

  // staging
  // One staging register serves all three tables because only one table
  // packet is open at a time. Beats shift in from the top, 64 bits for the
  // window and noise tables and the four 4-bit entries of a zone beat packed
  // into 16 bits, so a packet of exactly the right length leaves entry 0 of
  // its table at bit 16 (window, noise) or bit 0 (zone).
  decon_clock_gate u_cg_staging (
    .clk(clk),
    .enable(table_write_valid || !rst_n),
    .test_enable(scan_en),
    .gated_clk(staging_clk)
  );

  always_ff @(posedge staging_clk) begin
    if (!rst_n)
      staging <= '0;
    else if (table_write_type == TYPE_ZONE)
      staging <= {table_write_data[51:48], table_write_data[35:32], table_write_data[19:16], table_write_data[3:0], staging[271:16]};
    else
      staging <= {table_write_data, staging[271:64]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_pending <= 1'b0;
      commit_type <= '0;
    end else begin
      commit_pending <= table_write_valid && table_write_commit;
      commit_type <= table_write_type;
    end
  end

  // committed tables
  // Each register group has its own clock gate, open for its commit and while
  // rst_n is low so that the synchronous reset acts. This replaces an enable
  // multiplexer on every bit, since the library has no enable flop.
  assign zone_commit = commit_pending && commit_type == TYPE_ZONE;
  assign window_commit = commit_pending && commit_type == TYPE_WINDOW;
  assign noise_commit = commit_pending && commit_type == TYPE_NOISE;

  decon_clock_gate u_cg_zone (
    .clk(clk),
    .enable(zone_commit || !rst_n),
    .test_enable(scan_en),
    .gated_clk(zone_clk)
  );

  decon_clock_gate u_cg_window (
    .clk(clk),
    .enable(window_commit || !rst_n),
    .test_enable(scan_en),
    .gated_clk(window_clk)
  );

  decon_clock_gate u_cg_noise (
    .clk(clk),
    .enable(noise_commit || !rst_n),
    .test_enable(scan_en),
    .gated_clk(noise_clk)
  );

  always_ff @(posedge zone_clk) begin
    if (!rst_n)
      zone_table <= '1;
    else
      zone_table <= staging[259:0];
  end

  always_ff @(posedge window_clk) begin
    if (!rst_n)
      window <= WINDOW_DEFAULT;
    else
      window <= staging[271:16];
  end

  always_ff @(posedge noise_clk) begin
    if (!rst_n)
      noise <= '0;
    else
      noise <= staging[271:16];
  end

  // lookups
  assign zone_entry = zone_tx <= 7'd64 ? zone_table[4*zone_tx +: 4] : 4'd15;
  assign gamma = noise[16*gamma_index +: 16];
  assign window_coefficients = window;

  // spectrum sequencer
  // The step counter runs k, part (re, im), pass and c. Each pass takes one
  // nibble of every coefficient, most significant first, and the accumulator
  // is shifted by four bits between passes.
  assign step_k = mac_step[10:7];
  assign step_part = mac_step[6];
  assign step_pass = mac_step[5:4];
  assign step_c = mac_step[3:0];
  assign product_kc = step_k * step_c;
  assign step_index = product_kc + (step_part ? 4'd4 : 4'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mac_run <= 1'b0;
      mac_step <= '0;
    end else if (window_commit) begin
      mac_run <= 1'b1;
      mac_step <= '0;
    end else if (mac_run) begin
      mac_run <= mac_step != 11'd2047;
      mac_step <= mac_step + 11'd1;
    end
  end

  // coefficient nibble and twiddle
  // The imaginary part of T[n] is round(-2^14 sin(2 pi n / 16)), which is the
  // real part of T[n + 4].
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_valid <= 1'b0;
      load_nibble <= '0;
      load_twiddle <= '0;
      load_first <= 1'b0;
      load_start <= 1'b0;
      load_end <= 1'b0;
    end else begin
      load_valid <= mac_run;
      load_nibble <= window[{step_c, ~step_pass, 2'b00} +: 4];
      load_twiddle <= COSINE[16*step_index +: 16];
      load_first <= step_c == 4'd0;
      load_start <= step_c == 4'd0 && step_pass == 2'd0;
      load_end <= step_c == 4'd15 && step_pass == 2'd3;
    end
  end

  // product
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      term_valid <= 1'b0;
      term <= '0;
      term_first <= 1'b0;
      term_start <= 1'b0;
      term_end <= 1'b0;
    end else begin
      term_valid <= load_valid;
      term <= load_twiddle * $signed({1'b0, load_nibble});
      term_first <= load_first;
      term_start <= load_start;
      term_end <= load_end;
    end
  end

  // accumulate
  // Starting the sum at 4 puts 2^18 into it after the four shifts, which is
  // the rounding term of the final shift by 19.
  always_comb begin
    if (term_start)
      accumulator_base = 36'sd64;
    else if (term_first)
      accumulator_base = accumulator <<< 4;
    else
      accumulator_base = accumulator;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accumulator <= '0;
      result_valid <= 1'b0;
    end else begin
      if (term_valid)
        accumulator <= accumulator_base + 36'(term);
      result_valid <= term_valid && term_end;
    end
  end

  // spectrum registers
  // Results come in the order W[0].re, W[0].im, W[1].re and so on, and shift
  // in from the top, so after 32 of them W[k] sits in bits 32 k + 31 to 32 k.
  // Only the all-ones window reaches 2^15 (at k = 0), and no window reaches
  // below -2^15, so the result is clamped at the top alone.
  assign result_wide = accumulator[35:19];
  assign result = result_wide > 17'sd32767 ? 16'd32767 : result_wide[15:0];

  decon_clock_gate u_cg_spectrum (
    .clk(clk),
    .enable(result_valid || !rst_n),
    .test_enable(scan_en),
    .gated_clk(spectrum_clk)
  );

  always_ff @(posedge spectrum_clk) begin
    if (!rst_n)
      spectrum <= SPECTRUM_DEFAULT;
    else
      spectrum <= {result, spectrum[511:16]};
  end

  assign window_spectrum = spectrum;

  assign tables_busy = commit_pending || mac_run || load_valid || term_valid || result_valid;

endmodule
