// Sunbird-CEQ channel estimator and equalizer

module ceq_top #(
  parameter int NUM_LANES = ceq_pkg::NUM_LANES
) (
  input  logic        clk,
  input  logic        rst_n,

  // samples
  input  logic        smp_valid,
  input  logic [11:0] smp_i,
  input  logic [11:0] smp_q,
  input  logic        smp_frame_start,

  // transform request
  output logic        tfm_req_valid,
  input  logic        tfm_req_ready,
  output logic [13:0] tfm_req_i,
  output logic [13:0] tfm_req_q,
  output logic [1:0]  tfm_req_kind,
  output logic        tfm_req_last,

  // transform response
  input  logic        tfm_rsp_valid,
  output logic        tfm_rsp_ready,
  input  logic [15:0] tfm_rsp_x_i,
  input  logic [15:0] tfm_rsp_x_q,
  input  logic [15:0] tfm_rsp_h_i,
  input  logic [15:0] tfm_rsp_h_q,
  input  logic [11:0] tfm_rsp_index,
  input  logic        tfm_rsp_last,

  // demapper
  output logic        dmp_valid,
  input  logic        dmp_ready,
  output logic [11:0] dmp_sym_i,
  output logic [11:0] dmp_sym_q,
  output logic [7:0]  dmp_csi,
  output logic [11:0] dmp_index,
  output logic        dmp_last,

  // APB
  input  logic        apb_pclk,
  input  logic        apb_presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [7:0]  apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // scan
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int LANES = NUM_LANES;

  // Core reset
  logic core_rst_n;

  ceq_reset_sync u_core_reset_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .scan_mode   (scan_mode),
    .rst_n       (core_rst_n),
    .release_n   ()
  );

  // Chains are stitched in the flow.
  assign scan_out = '0;

  // Registers
  logic [7:0]  config_thr_mult;
  logic [1:0]  config_avg_shift;
  logic [13:0] config_thr_min;
  logic        sfi_load_pending;
  logic [7:0]  sfi_load_value;
  logic        sfi_load_taken;
  logic [7:0]  sfi_current;
  logic [7:0]  sfi_previous;
  logic        kept_overflow_set;
  logic        stream_late_set;
  logic        mark_error_set;
  logic        body_done;
  logic [15:0] noise_level;
  logic [13:0] threshold;
  logic [5:0]  list_count;
  logic [5:0]  kept_count;
  logic [5:0]  list_reported;
  logic [5:0]  kept_reported;

  ceq_regs u_regs (
    .apb_pclk         (apb_pclk),
    .apb_presetn      (apb_presetn),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .scan_mode        (scan_mode),
    .clk              (clk),
    .core_rst_n       (core_rst_n),
    .thr_mult         (config_thr_mult),
    .avg_shift        (config_avg_shift),
    .thr_min          (config_thr_min),
    .sfi_load_pending (sfi_load_pending),
    .sfi_load_value   (sfi_load_value),
    .sfi_load_taken   (sfi_load_taken),
    .sfi_current      (sfi_current),
    .status_set       ({mark_error_set, stream_late_set, kept_overflow_set}),
    .body_done        (body_done),
    .noise_level      (noise_level),
    .threshold        (threshold),
    .list_count       (list_reported),
    .kept_count       (kept_reported)
  );

  // Capture
  logic [16:0]    frame_start_number;
  logic [12:0]    frame_start_slot;
  logic           capture_write_valid;
  logic [11:0]    capture_write_word;
  logic [55:0]    capture_write_data;
  logic [15:0]    written_words;
  logic [8:0]     chip_position;
  logic [LANES:0] chip_window;

  ceq_capture #(
    .NUM_LANES (LANES)
  ) u_capture (
    .clk                (clk),
    .core_rst_n         (core_rst_n),
    .scan_mode          (scan_mode),
    .smp_valid          (smp_valid),
    .smp_i              (smp_i),
    .smp_q              (smp_q),
    .smp_frame_start    (smp_frame_start),
    .sfi_load_pending   (sfi_load_pending),
    .sfi_load_value     (sfi_load_value),
    .sfi_load_taken     (sfi_load_taken),
    .sfi_current        (sfi_current),
    .sfi_previous       (sfi_previous),
    .mark_error_set     (mark_error_set),
    .frame_start_number (frame_start_number),
    .frame_start_slot   (frame_start_slot),
    .write_valid        (capture_write_valid),
    .write_word         (capture_write_word),
    .write_data         (capture_write_data),
    .written_words      (written_words),
    .chip_position      (chip_position),
    .chip_window        (chip_window)
  );

  // Frame buffer
  logic        cancel_write_valid;
  logic [11:0] cancel_write_word;
  logic [55:0] cancel_write_data;
  logic [1:0]  cancel_write_slots;
  logic        cancel_write_grant;
  logic        corr_read_valid;
  logic [11:0] corr_read_word;
  logic [15:0] corr_read_number;
  logic        corr_read_grant;
  logic        cancel_read_valid;
  logic [11:0] cancel_read_word;
  logic [15:0] cancel_read_number;
  logic        cancel_read_late_allowed;
  logic        cancel_read_grant;
  logic        corr_data_valid;
  logic        cancel_data_valid;
  logic        read_late;
  logic [55:0] read_data;

  ceq_framebuf u_framebuf (
    .clk                      (clk),
    .core_rst_n               (core_rst_n),
    .scan_mode                (scan_mode),
    .capture_write_valid      (capture_write_valid),
    .capture_write_word       (capture_write_word),
    .capture_write_data       (capture_write_data),
    .written_words            (written_words),
    .cancel_write_valid       (cancel_write_valid),
    .cancel_write_word        (cancel_write_word),
    .cancel_write_data        (cancel_write_data),
    .cancel_write_slots       (cancel_write_slots),
    .cancel_write_grant       (cancel_write_grant),
    .corr_read_valid          (corr_read_valid),
    .corr_read_word           (corr_read_word),
    .corr_read_number         (corr_read_number),
    .corr_read_grant          (corr_read_grant),
    .cancel_read_valid        (cancel_read_valid),
    .cancel_read_word         (cancel_read_word),
    .cancel_read_number       (cancel_read_number),
    .cancel_read_late_allowed (cancel_read_late_allowed),
    .cancel_read_grant        (cancel_read_grant),
    .corr_data_valid          (corr_data_valid),
    .cancel_data_valid        (cancel_data_valid),
    .read_late                (read_late),
    .read_data                (read_data)
  );

  // Scheduler
  logic [7:0]  thr_mult;
  logic [1:0]  avg_shift;
  logic [13:0] thr_min;
  logic        pass_start;
  logic [16:0] pass_base_number;
  logic [11:0] pass_base_word;
  logic [9:0]  pass_first_tap;
  logic [6:0]  pass_tap_count;
  logic        convolve_mode;
  logic [7:0]  sequence_phase;
  logic [7:0]  tail_phase;
  logic        corr_busy;
  logic        corr_start_ready;
  logic        merge_begin;
  logic        merge_iteration;
  logic        merge_done;
  logic        cancel_start;
  logic        cancel_restore;
  logic        stream_start;
  logic [16:0] guard_number;
  logic [11:0] guard_word;
  logic        cancel_done;
  logic        stream_done;

  ceq_sched #(
    .NUM_LANES (LANES)
  ) u_sched (
    .clk                (clk),
    .core_rst_n         (core_rst_n),
    .config_thr_mult    (config_thr_mult),
    .config_avg_shift   (config_avg_shift),
    .config_thr_min     (config_thr_min),
    .thr_mult           (thr_mult),
    .avg_shift          (avg_shift),
    .thr_min            (thr_min),
    .written_words      (written_words),
    .frame_start_number (frame_start_number),
    .frame_start_slot   (frame_start_slot),
    .sfi_current        (sfi_current),
    .sfi_previous       (sfi_previous),
    .pass_start         (pass_start),
    .pass_base_number   (pass_base_number),
    .pass_base_word     (pass_base_word),
    .pass_first_tap     (pass_first_tap),
    .pass_tap_count     (pass_tap_count),
    .convolve_mode      (convolve_mode),
    .sequence_phase     (sequence_phase),
    .tail_phase         (tail_phase),
    .corr_busy          (corr_busy),
    .corr_start_ready   (corr_start_ready),
    .merge_begin        (merge_begin),
    .merge_iteration    (merge_iteration),
    .merge_done         (merge_done),
    .cancel_start       (cancel_start),
    .cancel_restore     (cancel_restore),
    .stream_start       (stream_start),
    .guard_number       (guard_number),
    .guard_word         (guard_word),
    .cancel_done        (cancel_done),
    .stream_done        (stream_done)
  );

  // Correlator
  logic               step_hold;
  logic               step_valid;
  logic signed [12:0] step_base;
  logic               step_tail;
  logic [4:0]         step_last_lane;
  logic signed [12:0] step_value_i;
  logic signed [12:0] step_value_q;
  logic               group_end;
  logic               drain_ready;
  logic               drain_issue;
  logic               drain_valid;
  logic signed [18:0] drain_sum_i;
  logic signed [18:0] drain_sum_q;
  logic               lookup_valid;
  logic [9:0]         lookup_index;
  logic               next_tap_valid;
  logic [9:0]         next_tap_index;
  logic               tap_valid;
  logic [9:0]         tap_index;
  logic signed [15:0] tap_i;
  logic signed [15:0] tap_q;

  ceq_correlator #(
    .NUM_LANES (LANES)
  ) u_correlator (
    .clk              (clk),
    .core_rst_n       (core_rst_n),
    .scan_mode        (scan_mode),
    .pass_start       (pass_start),
    .pass_base_number (pass_base_number),
    .pass_base_word   (pass_base_word),
    .pass_first_tap   (pass_first_tap),
    .pass_tap_count   (pass_tap_count),
    .written_words    (written_words),
    .convolve_mode    (convolve_mode),
    .sequence_phase   (sequence_phase),
    .tail_phase       (tail_phase),
    .busy             (corr_busy),
    .start_ready      (corr_start_ready),
    .step_hold        (step_hold),
    .read_valid       (corr_read_valid),
    .read_word        (corr_read_word),
    .read_number      (corr_read_number),
    .read_grant       (corr_read_grant),
    .read_data_valid  (corr_data_valid),
    .read_data        (read_data),
    .step_valid       (step_valid),
    .step_base        (step_base),
    .step_tail        (step_tail),
    .step_last_lane   (step_last_lane),
    .step_value_i     (step_value_i),
    .step_value_q     (step_value_q),
    .group_end        (group_end),
    .drain_ready      (drain_ready),
    .drain_issue      (drain_issue),
    .drain_valid      (drain_valid),
    .drain_sum_i      (drain_sum_i),
    .drain_sum_q      (drain_sum_q),
    .chip_position    (chip_position),
    .chip_window      (chip_window),
    .lookup_valid     (lookup_valid),
    .lookup_index     (lookup_index),
    .next_tap_valid   (next_tap_valid),
    .next_tap_index   (next_tap_index),
    .tap_valid        (tap_valid),
    .tap_index        (tap_index),
    .tap_i            (tap_i),
    .tap_q            (tap_q)
  );

  // Merge
  logic [4:0]         kept_read_address;
  logic [9:0]         kept_read_index;
  logic signed [11:0] kept_read_i;
  logic signed [11:0] kept_read_q;
  logic [4:0]         list_read_address;
  logic [9:0]         list_read_index;
  logic               hist_read_valid;
  logic [9:0]         hist_read_index;
  logic               hist_data_valid;
  logic signed [15:0] hist_data_i;
  logic signed [15:0] hist_data_q;

  ceq_merge #(
    .K_MAX (ceq_pkg::K_MAX)
  ) u_merge (
    .clk               (clk),
    .core_rst_n        (core_rst_n),
    .scan_mode         (scan_mode),
    .merge_begin       (merge_begin),
    .merge_iteration   (merge_iteration),
    .thr_mult          (thr_mult),
    .avg_shift         (avg_shift),
    .thr_min           (thr_min),
    .lookup_valid      (lookup_valid),
    .lookup_index      (lookup_index),
    .next_tap_valid    (next_tap_valid),
    .next_tap_index    (next_tap_index),
    .tap_valid         (tap_valid),
    .tap_index         (tap_index),
    .tap_i             (tap_i),
    .tap_q             (tap_q),
    .merge_done        (merge_done),
    .kept_read_address (kept_read_address),
    .kept_read_index   (kept_read_index),
    .kept_read_i       (kept_read_i),
    .kept_read_q       (kept_read_q),
    .kept_count        (kept_count),
    .list_read_address (list_read_address),
    .list_read_index   (list_read_index),
    .list_count        (list_count),
    .kept_reported     (kept_reported),
    .list_reported     (list_reported),
    .hist_read_valid   (hist_read_valid),
    .hist_read_index   (hist_read_index),
    .hist_data_valid   (hist_data_valid),
    .hist_data_i       (hist_data_i),
    .hist_data_q       (hist_data_q),
    .kept_overflow_set (kept_overflow_set),
    .noise_level       (noise_level),
    .threshold         (threshold)
  );

  // Canceller and transform request port
  ceq_canceller #(
    .NUM_LANES (LANES)
  ) u_canceller (
    .clk               (clk),
    .core_rst_n        (core_rst_n),
    .scan_mode         (scan_mode),
    .cancel_start      (cancel_start),
    .cancel_restore    (cancel_restore),
    .stream_start      (stream_start),
    .guard_number      (guard_number),
    .guard_word        (guard_word),
    .kept_count        (kept_count),
    .list_count        (list_count),
    .cancel_done       (cancel_done),
    .stream_done       (stream_done),
    .kept_read_address (kept_read_address),
    .kept_read_index   (kept_read_index),
    .kept_read_i       (kept_read_i),
    .kept_read_q       (kept_read_q),
    .list_read_address (list_read_address),
    .list_read_index   (list_read_index),
    .hist_read_valid   (hist_read_valid),
    .hist_read_index   (hist_read_index),
    .hist_data_valid   (hist_data_valid),
    .hist_data_i       (hist_data_i),
    .hist_data_q       (hist_data_q),
    .corr_busy         (corr_busy),
    .corr_start_ready  (corr_start_ready),
    .step_hold         (step_hold),
    .step_valid        (step_valid),
    .step_base         (step_base),
    .step_tail         (step_tail),
    .step_last_lane    (step_last_lane),
    .step_value_i      (step_value_i),
    .step_value_q      (step_value_q),
    .group_end         (group_end),
    .drain_ready       (drain_ready),
    .drain_issue       (drain_issue),
    .drain_valid       (drain_valid),
    .drain_sum_i       (drain_sum_i),
    .drain_sum_q       (drain_sum_q),
    .read_valid        (cancel_read_valid),
    .read_word         (cancel_read_word),
    .read_number       (cancel_read_number),
    .read_late_allowed (cancel_read_late_allowed),
    .read_grant        (cancel_read_grant),
    .read_data_valid   (cancel_data_valid),
    .read_late         (read_late),
    .read_data         (read_data),
    .write_valid       (cancel_write_valid),
    .write_word        (cancel_write_word),
    .write_data        (cancel_write_data),
    .write_slots       (cancel_write_slots),
    .write_grant       (cancel_write_grant),
    .tfm_req_valid     (tfm_req_valid),
    .tfm_req_ready     (tfm_req_ready),
    .tfm_req_i         (tfm_req_i),
    .tfm_req_q         (tfm_req_q),
    .tfm_req_kind      (tfm_req_kind),
    .tfm_req_last      (tfm_req_last),
    .stream_late_set   (stream_late_set),
    .body_done         (body_done)
  );

  // Equalizer
  ceq_equalizer u_equalizer (
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .scan_mode  (scan_mode),
    .rsp_valid  (tfm_rsp_valid),
    .rsp_ready  (tfm_rsp_ready),
    .rsp_x_i    (tfm_rsp_x_i),
    .rsp_x_q    (tfm_rsp_x_q),
    .rsp_h_i    (tfm_rsp_h_i),
    .rsp_h_q    (tfm_rsp_h_q),
    .rsp_index  (tfm_rsp_index),
    .rsp_last   (tfm_rsp_last),
    .dmp_valid  (dmp_valid),
    .dmp_ready  (dmp_ready),
    .dmp_sym_i  (dmp_sym_i),
    .dmp_sym_q  (dmp_sym_q),
    .dmp_csi    (dmp_csi),
    .dmp_index  (dmp_index),
    .dmp_last   (dmp_last)
  );

endmodule
