// ============================================================================
// eca_loader_input.sv    Counter stream input buffer at the west edge
// ============================================================================

module eca_loader_input (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reset_n,
  input  logic         ports_open,
  input  logic         scan_en,

  input  logic         cnt_valid,
  output logic         cnt_ready,
  input  logic [127:0] cnt_data,

  output logic         beat_valid,
  output logic [127:0] beat_data,
  input  logic         beat_take,
  input  logic         code_wait
);

  // ==========================================================================
  // Input register
  // ==========================================================================

  // cnt_valid arrives late in the cycle, so the ports reach only plain flops.
  // The data register loads every cycle and is qualified by input_valid.
  logic         input_valid;
  logic [127:0] input_data;

  always_ff @(posedge clk) begin
    if (!reset_n)
      input_valid <= 1'b0;
    else
      input_valid <= cnt_valid && cnt_ready;
  end

  always_ff @(posedge clk) begin
    input_data <= cnt_data;
  end

  // ==========================================================================
  // Entry control
  // ==========================================================================

  // The head is the loader's beat. The two skid entries form a ring behind it
  // and are written only when the input register cannot move to the head.
  logic       head_free;
  logic       head_load;
  logic       skid_empty;
  logic       skid_store;
  logic       skid_pop;
  logic [1:0] skid_count;
  logic [1:0] skid_count_next;
  logic       skid_read;
  logic       skid_write;
  logic       beat_valid_next;

  assign head_free  = !beat_valid || beat_take;
  assign skid_empty = (skid_count == 2'd0);
  assign head_load  = head_free && (!skid_empty || input_valid);
  assign skid_pop   = head_free && !skid_empty;
  assign skid_store = input_valid && !(head_free && skid_empty);

  always_comb begin
    skid_count_next = skid_count;
    if (skid_store && !skid_pop)
      skid_count_next = skid_count + 2'd1;
    else if (skid_pop && !skid_store)
      skid_count_next = skid_count - 2'd1;
  end

  assign beat_valid_next = head_load || (beat_valid && !beat_take);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_valid <= 1'b0;
      skid_count <= '0;
      skid_read  <= 1'b0;
      skid_write <= 1'b0;
    end else begin
      beat_valid <= beat_valid_next;
      skid_count <= skid_count_next;
      if (skid_pop)
        skid_read <= !skid_read;
      if (skid_store)
        skid_write <= !skid_write;
    end
  end

  // ==========================================================================
  // Port ready
  // ==========================================================================

  // Ready is registered, so one more beat can be accepted at the edge after
  // it falls, and that beat waits a cycle in the input register. Ready stays
  // high only while the entries held after this edge, the beat this edge may
  // accept and one more fit in the three entries. Behind a CODE header the
  // limit is one lower, so at most two payload beats are taken in.
  logic [2:0] occupancy;

  assign occupancy = 3'(beat_valid_next) + 3'(skid_count_next) + 3'(cnt_ready);

  always_ff @(posedge clk) begin
    if (!rst_n)
      cnt_ready <= 1'b0;
    else
      cnt_ready <= ports_open && (occupancy <= (code_wait ? 3'd1 : 3'd2));
  end

  // ==========================================================================
  // Entry data
  // ==========================================================================

  logic         head_clk;
  logic [1:0]   skid_clk;
  logic [127:0] skid_data [2];

  eca_clock_gate head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    beat_data <= skid_empty ? input_data : skid_data[skid_read];
  end

  for (genvar entry = 0; entry < 2; entry++) begin : skid
    eca_clock_gate gate (
      .clk         (clk),
      .enable      (skid_store && skid_write == 1'(entry)),
      .test_enable (scan_en),
      .gated_clk   (skid_clk[entry])
    );

    logic [127:0] data;

    always_ff @(posedge skid_clk[entry]) begin
      data <= input_data;
    end

    assign skid_data[entry] = data;
  end

endmodule
