// ============================================================================
// eca_tile.sv    Eight-thread FP32 core tile
// ============================================================================

module eca_tile (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]  scan_out,

  output logic        ctr_req_valid,
  output logic [2:0]  ctr_req_thread,
  output logic [8:0]  ctr_req_index,
  input  logic        ctr_req_credit,
  input  logic        ctr_rsp_valid,
  input  logic [2:0]  ctr_rsp_thread,
  input  logic [15:0] ctr_rsp_data,

  output logic        sfu_req_valid,
  output logic [1:0]  sfu_req_func,
  output logic [2:0]  sfu_req_thread,
  output logic [31:0] sfu_req_data,
  input  logic        sfu_req_credit,
  input  logic        sfu_rsp_valid,
  input  logic [2:0]  sfu_rsp_thread,
  input  logic [31:0] sfu_rsp_data,

  output logic        out_valid,
  output logic        out_end,
  output logic [2:0]  out_slot,
  output logic [1:0]  out_index,
  output logic [31:0] out_data,
  input  logic        out_credit,

  input  logic        cfg_valid,
  input  logic [5:0]  cfg_address,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [47:0] cfg_data,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic        batch_start,
  input  logic        batch_parity,
  output logic        batch_done,
  output logic        batch_done_parity
);

  // Chains are stitched after synthesis
  assign scan_out = 4'd0;

  // ==========================================================================
  // Input registers
  // ==========================================================================

  logic        reset_n;
  logic        ctr_credit_q;
  logic        ctr_rsp_valid_q;
  logic [2:0]  ctr_rsp_thread_q;
  logic [15:0] ctr_rsp_data_q;
  logic        sfu_credit_q;
  logic        sfu_rsp_valid_q;
  logic [2:0]  sfu_rsp_thread_q;
  logic [31:0] sfu_rsp_data_q;
  logic        out_credit_q;
  logic        cfg_valid_q;
  logic [5:0]  cfg_address_q;
  logic [41:0] cfg_data_q;
  logic        batch_start_q;
  logic        batch_parity_q;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ctr_credit_q    <= 1'b0;
      ctr_rsp_valid_q <= 1'b0;
      sfu_credit_q    <= 1'b0;
      sfu_rsp_valid_q <= 1'b0;
      out_credit_q    <= 1'b0;
      cfg_valid_q     <= 1'b0;
      batch_start_q   <= 1'b0;
    end else begin
      ctr_credit_q    <= ctr_req_credit;
      ctr_rsp_valid_q <= ctr_rsp_valid;
      sfu_credit_q    <= sfu_req_credit;
      sfu_rsp_valid_q <= sfu_rsp_valid;
      out_credit_q    <= out_credit;
      cfg_valid_q     <= cfg_valid;
      batch_start_q   <= batch_start;
    end
  end

  always_ff @(posedge clk) begin
    ctr_rsp_thread_q <= ctr_rsp_thread;
    ctr_rsp_data_q   <= ctr_rsp_data;
    sfu_rsp_thread_q <= sfu_rsp_thread;
    sfu_rsp_data_q   <= sfu_rsp_data;
    cfg_address_q    <= cfg_address;
    cfg_data_q       <= {cfg_data[47:38], cfg_data[31:0]};
    batch_parity_q   <= batch_parity;
  end

  // ==========================================================================
  // S0 select and S1 fetch
  // ==========================================================================

  logic [7:0]  ready;
  logic [47:0] thread_pc;
  logic        fetch_valid;
  logic [2:0]  fetch_thread;
  logic [5:0]  fetch_address;
  logic [41:0] fetch_word;
  logic [11:0] fetch_next_fields;
  logic [11:0] first_fields;
  logic        program_present;

  eca_tile_select select (
    .clk           (clk),
    .reset_n       (reset_n),
    .ready         (ready),
    .thread_pc     (thread_pc),
    .fetch_valid   (fetch_valid),
    .fetch_thread  (fetch_thread),
    .fetch_address (fetch_address)
  );

  eca_tile_microcode microcode (
    .clk             (clk),
    .reset_n         (reset_n),
    .scan_en         (scan_en),
    .write_valid     (cfg_valid_q),
    .write_address   (cfg_address_q),
    .write_data      (cfg_data_q),
    .read_address    (fetch_address),
    .read_word       (fetch_word),
    .next_fields     (fetch_next_fields),
    .first_fields    (first_fields),
    .program_present (program_present)
  );

  // ==========================================================================
  // S2 read and issue
  // ==========================================================================

  logic [7:0]  running;
  logic [4:0]  read_address_a;
  logic [4:0]  read_address_b;
  logic [31:0] read_data_a;
  logic [31:0] read_data_b;
  logic        issue_valid;
  logic [2:0]  issue_thread;
  logic [3:0]  issue_op;
  logic [1:0]  issue_rd;
  logic [31:0] issue_immediate;
  logic [31:0] register_busy_early;
  logic [31:0] register_busy_late;
  logic [31:0] output_busy;
  logic [7:0]  thread_busy;
  logic [31:0] operand_a;
  logic [31:0] operand_b;
  logic [31:0] output_full;
  logic        return_valid;
  logic [2:0]  return_thread;
  logic [4:0]  return_address;
  logic [31:0] return_data;
  logic [15:0] pending_register;

  eca_tile_control control (
    .clk                 (clk),
    .reset_n             (reset_n),
    .batch_start         (batch_start_q),
    .program_present     (program_present),
    .first_fields        (first_fields),
    .fetch_valid         (fetch_valid),
    .fetch_thread        (fetch_thread),
    .fetch_address       (fetch_address),
    .fetch_word          (fetch_word),
    .fetch_next_fields   (fetch_next_fields),
    .ready               (ready),
    .thread_pc           (thread_pc),
    .running             (running),
    .read_address_a      (read_address_a),
    .read_address_b      (read_address_b),
    .operand_a           (operand_a),
    .issue_valid         (issue_valid),
    .issue_thread        (issue_thread),
    .issue_op            (issue_op),
    .issue_rd            (issue_rd),
    .issue_immediate     (issue_immediate),
    .register_busy_early (register_busy_early),
    .register_busy_late  (register_busy_late),
    .output_busy         (output_busy),
    .thread_busy         (thread_busy),
    .output_full         (output_full),
    .return_valid        (return_valid),
    .return_thread       (return_thread),
    .pending_register    (pending_register),
    .ctr_credit          (ctr_credit_q),
    .ctr_req_valid       (ctr_req_valid),
    .ctr_req_thread      (ctr_req_thread),
    .ctr_req_index       (ctr_req_index),
    .sfu_credit          (sfu_credit_q),
    .sfu_req_valid       (sfu_req_valid),
    .sfu_req_func        (sfu_req_func),
    .sfu_req_thread      (sfu_req_thread),
    .sfu_req_data        (sfu_req_data)
  );

  // ==========================================================================
  // S3 to S7 execute
  // ==========================================================================

  logic        fixed_write_valid;
  logic [4:0]  fixed_write_address;
  logic [31:0] fixed_write_data;
  logic        output_write_valid;
  logic [4:0]  output_write_word;
  logic [31:0] output_write_data;

  eca_tile_execute execute (
    .clk                 (clk),
    .reset_n             (reset_n),
    .issue_valid         (issue_valid),
    .issue_thread        (issue_thread),
    .issue_op            (issue_op),
    .issue_rd            (issue_rd),
    .issue_immediate     (issue_immediate),
    .operand_a           (operand_a),
    .operand_b           (operand_b),
    .register_busy_early (register_busy_early),
    .register_busy_late  (register_busy_late),
    .output_busy         (output_busy),
    .thread_busy         (thread_busy),
    .write_valid         (fixed_write_valid),
    .write_address       (fixed_write_address),
    .write_data          (fixed_write_data),
    .output_write_valid  (output_write_valid),
    .output_write_word   (output_write_word),
    .output_write_data   (output_write_data)
  );

  eca_tile_return return_queue (
    .clk              (clk),
    .reset_n          (reset_n),
    .ctr_valid        (ctr_rsp_valid_q),
    .ctr_thread       (ctr_rsp_thread_q),
    .ctr_data         (ctr_rsp_data_q),
    .sfu_valid        (sfu_rsp_valid_q),
    .sfu_thread       (sfu_rsp_thread_q),
    .sfu_data         (sfu_rsp_data_q),
    .port_busy        (fixed_write_valid),
    .pending_register (pending_register),
    .write_valid      (return_valid),
    .write_thread     (return_thread),
    .write_address    (return_address),
    .write_data       (return_data)
  );

  // ==========================================================================
  // Register file
  // ==========================================================================

  logic        write_enable;
  logic [4:0]  write_address;
  logic [31:0] write_data;

  assign write_enable  = fixed_write_valid || return_valid;
  assign write_address = fixed_write_valid ? fixed_write_address : return_address;
  assign write_data    = fixed_write_valid ? fixed_write_data : return_data;

  eca_tile_regfile regfile (
    .clk            (clk),
    .write_enable   (write_enable),
    .write_address  (write_address),
    .write_data     (write_data),
    .read_address_a (read_address_a),
    .read_address_b (read_address_b),
    .read_data_a    (read_data_a),
    .read_data_b    (read_data_b)
  );

  // A source written at S7 in the same cycle is forwarded
  assign operand_a = (fixed_write_valid && fixed_write_address == read_address_a) ? fixed_write_data : read_data_a;
  assign operand_b = (fixed_write_valid && fixed_write_address == read_address_b) ? fixed_write_data : read_data_b;

  // Checks start once a reset has been seen, because every register holds
  // an unknown value before the first edge.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reset_seen <= 1'b1;
    end
  end

  single_write: assert property (@(posedge clk) disable iff (!reset_n || !reset_seen)
    !(fixed_write_valid && return_valid));

  // ==========================================================================
  // Output buffer and batch control
  // ==========================================================================

  eca_tile_output output_buffer (
    .clk               (clk),
    .reset_n           (reset_n),
    .write_valid       (output_write_valid),
    .write_word        (output_write_word),
    .write_data        (output_write_data),
    .full              (output_full),
    .batch_start       (batch_start_q),
    .batch_parity      (batch_parity_q),
    .running           (running),
    .out_credit        (out_credit_q),
    .out_valid         (out_valid),
    .out_end           (out_end),
    .out_slot          (out_slot),
    .out_index         (out_index),
    .out_data          (out_data),
    .batch_done        (batch_done),
    .batch_done_parity (batch_done_parity)
  );

endmodule
