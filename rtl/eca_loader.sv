// ============================================================================
// eca_loader.sv    Counter stream packet loader
// ============================================================================

module eca_loader #(
  parameter int NUM_TILES = 12
) (
  input  logic                 clk,
  input  logic                 reset_n,

  // Stream beats
  input  logic                 beat_valid,
  input  logic [127:0]         beat_data,
  output logic                 beat_take,
  output logic                 code_wait,

  // Batch control
  input  logic                 batch_waiting,
  input  logic                 code_clear,
  output logic                 batch_loaded,

  // Counter store write
  output logic                 write_valid,
  output logic                 write_pair,
  output logic [7:0]           write_address,
  output logic [127:0]         write_data,

  // Microcode write
  output logic [NUM_TILES-1:0] cfg_valid,
  output logic [5:0]           cfg_address,
  output logic [47:0]          cfg_data
);

  localparam logic [7:0]  TYPE_BATCH   = 8'h01;
  localparam logic [7:0]  TYPE_CODE    = 8'h02;
  localparam logic [15:0] BATCH_LENGTH = 16'd512;
  localparam logic [8:0]  LAST_BEAT    = 9'd511;

  typedef enum logic [2:0] {
    HEADER,
    BATCH,
    CODE_WAIT,
    CODE,
    SKIP
  } state_t;

  state_t      state;
  logic [15:0] remaining;
  logic [8:0]  beat;
  logic [7:0]  code_tile;
  logic [5:0]  code_address;

  logic [7:0]  header_type;
  logic [15:0] header_length;

  assign header_type   = beat_data[7:0];
  assign header_length = beat_data[31:16];

  // A BATCH payload waits while the loading half still holds a batch
  always_comb begin
    case (state)
      HEADER:  beat_take = beat_valid;
      BATCH:   beat_take = beat_valid && !batch_waiting;
      CODE:    beat_take = beat_valid;
      SKIP:    beat_take = beat_valid;
      default: beat_take = 1'b0;
    endcase
  end

  // The input buffer limits what it takes in behind a CODE header, so it
  // is told at the edge that the loader starts or keeps waiting.
  assign code_wait = (state == CODE_WAIT && !code_clear)
                  || (state == HEADER && beat_take && header_type == TYPE_CODE);

  // Packet state
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state        <= HEADER;
      remaining    <= '0;
      beat         <= '0;
      batch_loaded <= 1'b0;
      write_valid  <= 1'b0;
      cfg_valid    <= '0;
    end else begin
      batch_loaded <= 1'b0;
      write_valid  <= 1'b0;
      cfg_valid    <= '0;

      case (state)
        HEADER: begin
          if (beat_take) begin
            remaining <= header_length;
            beat      <= '0;
            if (header_type == TYPE_BATCH && header_length == BATCH_LENGTH)
              state <= BATCH;
            else if (header_type == TYPE_CODE)
              state <= CODE_WAIT;
            else if (header_length != 16'd0)
              state <= SKIP;
          end
        end

        BATCH: begin
          if (beat_take) begin
            write_valid <= 1'b1;
            beat        <= beat + 9'd1;
            if (beat == LAST_BEAT) begin
              batch_loaded <= 1'b1;
              state        <= HEADER;
            end
          end
        end

        CODE_WAIT: begin
          if (code_clear && remaining == 16'd0)
            state <= HEADER;
          else if (code_clear)
            state <= CODE;
        end

        CODE: begin
          if (beat_take) begin
            remaining <= remaining - 16'd1;
            for (int t = 0; t < NUM_TILES; t++)
              cfg_valid[t] <= (code_tile == 8'(t));
            if (remaining == 16'd1)
              state <= HEADER;
          end
        end

        SKIP: begin
          if (beat_take) begin
            remaining <= remaining - 16'd1;
            if (remaining == 16'd1)
              state <= HEADER;
          end
        end

        default: state <= HEADER;
      endcase
    end
  end

  // Header fields of a CODE packet
  always_ff @(posedge clk) begin
    if (state == HEADER && beat_take) begin
      code_tile    <= beat_data[39:32];
      code_address <= beat_data[45:40];
    end else if (state == CODE && beat_take) begin
      code_address <= code_address + 6'd1;
    end
  end

  // Beat k of slot s fills word {s, k[5:1]} of two banks of the loading
  // half. Counter c goes to bank c[3:2] ^ s[1:0], so the pair is
  // k[0] ^ s[1], and the two halves of the beat change banks when s[0] is 1.
  logic [1:0] slot_low;
  logic       swap_halves;

  assign slot_low    = beat[7:6];
  assign swap_halves = (state == BATCH) && slot_low[0];

  always_ff @(posedge clk) begin
    if (beat_take) begin
      write_pair    <= beat[0] ^ slot_low[1];
      write_address <= {beat[8:6], beat[5:1]};
      write_data    <= swap_halves ? {beat_data[63:0], beat_data[127:64]} : beat_data;
    end
  end

  // The microcode bus has its own register, loaded by CODE beats only, so
  // that counter beats do not toggle it across the spine and into every tile.
  always_ff @(posedge clk) begin
    if (state == CODE && beat_take) begin
      cfg_address <= code_address;
      cfg_data    <= beat_data[47:0];
    end
  end

endmodule
