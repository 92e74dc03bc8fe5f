// Tracking core: replay sequencer, template generator, correlators and loop unit.
module trk_core
  import tsr_pkg::*;
(
  input  logic                             clk,
  input  logic [NUM_ANT-1:0]               gclk_ant,
  input  logic                             rst_n,
  input  cfg_t                             cfg,
  input  logic                             frame_start,
  input  logic                             frame_active,
  input  logic [INDEX_BITS-1:0]            frame_ref,
  input  logic                             frame_ref_valid,
  input  logic [7:0]                       frame_nsym,
  input  logic [INDEX_BITS-1:0]            wr_count,
  input  logic                             count_ok,
  input  logic                             lock_valid,
  input  logic [1:0]                       lock_ant,
  input  logic [INDEX_BITS-1:0]            lock_start,
  input  logic [1:0]                       lock_sub,
  input  logic                             lock_parity,
  output logic [NUM_ANT-1:0]               replay_ren,
  output logic [NUM_ANT-1:0][7:0]          replay_addr,
  input  logic [NUM_ANT-1:0][31:0]         replay_data,
  output logic [NUM_ANT-1:0]               ant_clock_en,
  output logic [NUM_ANT-1:0]               log_wr_valid,
  output logic [NUM_ANT-1:0][7:0]          log_wr_addr,
  output logic [NUM_ANT-1:0][31:0]         log_wr_data,
  output logic                             overrun,
  output logic [31:0]                      consumed,
  output logic [NUM_ANT-1:0]               locked
);

  // Cycle numbers in the units' port comments count from a sample's cycle at the correlator multipliers.
  // Loop cycles count from the cycle of a subchirp's last sample there.

  // REPLAY SEQUENCER
  logic                             issue_valid;
  logic                             issue_last;
  logic [1:0]                       issue_ant;
  logic [1:0]                       issue_sub;
  logic                             sample_valid;
  logic                             sample_first;
  logic                             sample_last;
  logic [1:0]                       sample_ant;
  logic                             init_valid;
  logic [1:0]                       init_ant;
  logic [1:0]                       init_sub;
  logic [NUM_ANT-1:0][1:0]          sub;
  logic [NUM_ANT-1:0][INDEX_BITS-1:0] pointer;
  logic [NUM_ANT-1:0]               stall;
  logic [NUM_ANT-1:0]               tracking;
  logic                             step_valid;
  logic [1:0]                       step_ant;
  logic signed [2:0]                step;

  trk_seq u_seq (
    .clk          (clk),
    .rst_n        (rst_n),
    .gap_short    (cfg.gap_short),
    .gap_long     (cfg.gap_long),
    .frame_start  (frame_start),
    .frame_active (frame_active),
    .wr_count     (wr_count),
    .count_ok     (count_ok),
    .lock_valid   (lock_valid),
    .lock_ant     (lock_ant),
    .lock_start   (lock_start),
    .lock_sub     (lock_sub),
    .lock_parity  (lock_parity),
    .step_valid   (step_valid),
    .step_ant     (step_ant),
    .step         (step),
    .issue_valid  (issue_valid),
    .issue_last   (issue_last),
    .issue_ant    (issue_ant),
    .issue_sub    (issue_sub),
    .sample_valid (sample_valid),
    .sample_first (sample_first),
    .sample_last  (sample_last),
    .sample_ant   (sample_ant),
    .init_valid   (init_valid),
    .init_ant     (init_ant),
    .init_sub     (init_sub),
    .sub          (sub),
    .pointer      (pointer),
    .stall        (stall),
    .tracking     (tracking),
    .replay_ren   (replay_ren),
    .replay_addr  (replay_addr),
    .ant_clock_en (ant_clock_en),
    .overrun      (overrun),
    .consumed     (consumed),
    .locked       (locked)
  );

  // TEMPLATE GENERATOR
  logic                offset_valid;
  logic [1:0]          offset_ant;
  logic [1:0]          offset_sub;
  logic signed [9:0]   offset_eps;
  logic                load_valid;
  logic [1:0]          load_ant;
  logic signed [9:0]   early_i;
  logic signed [9:0]   early_q;
  logic signed [9:0]   late_i;
  logic signed [9:0]   late_q;
  logic                template_sat;

  tgen_top u_tgen (
    .clk          (clk),
    .gclk_ant     (gclk_ant),
    .rst_n        (rst_n),
    .cfg_freq     (cfg.freq),
    .cfg_rate     (cfg.rate),
    .issue_valid  (issue_valid),
    .issue_last   (issue_last),
    .issue_ant    (issue_ant),
    .issue_sub    (issue_sub),
    .offset_valid (offset_valid),
    .offset_ant   (offset_ant),
    .offset_sub   (offset_sub),
    .offset_eps   (offset_eps),
    .load_valid   (load_valid),
    .load_ant     (load_ant),
    .early_i      (early_i),
    .early_q      (early_q),
    .late_i       (late_i),
    .late_q       (late_q),
    .template_sat (template_sat)
  );

  // CORRELATORS
  logic                mult_valid;
  logic                mult_first;
  logic                mult_last;
  logic [1:0]          mult_ant;
  logic                dump_valid;
  logic [1:0]          dump_ant;
  logic                dump_sat;
  logic signed [11:0]  dump_early_i;
  logic signed [11:0]  dump_early_q;
  logic signed [11:0]  dump_late_i;
  logic signed [11:0]  dump_late_q;

  corr_top u_corr (
    .clk          (clk),
    .gclk_ant     (gclk_ant),
    .rst_n        (rst_n),
    .replay_data  (replay_data),
    .sample_valid (sample_valid),
    .sample_first (sample_first),
    .sample_last  (sample_last),
    .sample_ant   (sample_ant),
    .early_i      (early_i),
    .early_q      (early_q),
    .late_i       (late_i),
    .late_q       (late_q),
    .template_sat (template_sat),
    .mult_valid   (mult_valid),
    .mult_first   (mult_first),
    .mult_last    (mult_last),
    .mult_ant     (mult_ant),
    .dump_valid   (dump_valid),
    .dump_ant     (dump_ant),
    .dump_sat     (dump_sat),
    .dump_early_i (dump_early_i),
    .dump_early_q (dump_early_q),
    .dump_late_i  (dump_late_i),
    .dump_late_q  (dump_late_q)
  );

  // LOOP UNIT
  logic [7:0]  log_addr;
  logic [31:0] log_data;

  loop_top u_loop (
    .clk            (clk),
    .gclk_ant       (gclk_ant),
    .rst_n          (rst_n),
    .cfg_gain       (cfg.loop_gain),
    .cfg_bias       (cfg.bias),
    .frame_active   (frame_active),
    .frame_ref      (frame_ref),
    .frame_ref_valid(frame_ref_valid),
    .frame_nsym     (frame_nsym),
    .sub            (sub),
    .pointer        (pointer),
    .dump_valid     (dump_valid),
    .dump_ant       (dump_ant),
    .dump_sat       (dump_sat),
    .dump_early_i   (dump_early_i),
    .dump_early_q   (dump_early_q),
    .dump_late_i    (dump_late_i),
    .dump_late_q    (dump_late_q),
    .init_valid     (init_valid),
    .init_ant       (init_ant),
    .init_sub       (init_sub),
    .offset_valid   (offset_valid),
    .offset_ant     (offset_ant),
    .offset_sub     (offset_sub),
    .offset_eps     (offset_eps),
    .step_valid     (step_valid),
    .step_ant       (step_ant),
    .step           (step),
    .log_wr_valid   (log_wr_valid),
    .log_wr_addr    (log_addr),
    .log_wr_data    (log_data)
  );

  for (genvar a = 0; a < NUM_ANT; a++) begin : g_log
    assign log_wr_addr[a] = log_addr;
    assign log_wr_data[a] = log_data;
  end

  // CHECKS
  // The loop bound is checked link by link along the pipeline: last sample at the multipliers (cycle 0),
  // dump (3), update out of the delay integrator (12), start values loaded (14), and the next
  // subchirp's first sample at the multipliers (20) unless that sample was not yet written when its
  // read was due. Each link is required only while the antenna still tracks, because a frame's end leaves
  // its subchirps in the pipeline and the next frame can start before they have left it.
  logic [NUM_ANT-1:0] subchirp_end;
  logic [NUM_ANT-1:0] subchirp_dump;
  logic [NUM_ANT-1:0] subchirp_update;
  logic [NUM_ANT-1:0] subchirp_load;
  logic [NUM_ANT-1:0] subchirp_start;

  for (genvar a = 0; a < NUM_ANT; a++) begin : g_bound
    assign subchirp_end[a] = mult_valid && mult_last && mult_ant == 2'(a) && tracking[a];
    assign subchirp_dump[a] = dump_valid && dump_ant == 2'(a) && tracking[a];
    assign subchirp_update[a] = offset_valid && offset_ant == 2'(a) && tracking[a];
    assign subchirp_load[a] = load_valid && load_ant == 2'(a) && tracking[a];
    assign subchirp_start[a] = mult_valid && mult_first && mult_ant == 2'(a);
  end

  // Every antenna bank written in a cycle must have its clock gate open in that cycle
  logic [NUM_ANT-1:0] bank_write;

  assign bank_write = (issue_valid ? 4'b0001 << issue_ant : 4'b0000)
                    | (mult_valid ? 4'b0001 << mult_ant : 4'b0000)
                    | (dump_valid ? 4'b0001 << dump_ant : 4'b0000)
                    | (init_valid ? 4'b0001 << init_ant : 4'b0000)
                    | (offset_valid ? 4'b0001 << offset_ant : 4'b0000)
                    | (load_valid ? 4'b0001 << load_ant : 4'b0000);

  bank_clock_open: assert property (@(posedge clk)
    (bank_write & ~ant_clock_en) == '0);

  loop_dump_in_time: assert property (@(posedge clk) disable iff (!frame_active)
    ($past(subchirp_end, 3) & ~subchirp_dump & tracking) == '0);

  loop_update_in_time: assert property (@(posedge clk) disable iff (!frame_active)
    ($past(subchirp_dump, 9) & ~subchirp_update & tracking) == '0);

  loop_load_in_time: assert property (@(posedge clk) disable iff (!frame_active)
    ($past(subchirp_update, 2) & ~subchirp_load & tracking) == '0);

  loop_bound: assert property (@(posedge clk) disable iff (!frame_active)
    ($past(subchirp_load, 6) & ~subchirp_start & ~$past(stall, 6) & tracking) == '0);

endmodule
