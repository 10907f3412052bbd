// Partition command sequencing and acknowledge
module part_control
  import bm25_pkg::*;
(
  input  logic       clk,
  input  logic       reset,

  input  logic       command_valid,
  input  logic [7:0] command_opcode,
  input  logic       lanes_drained,
  input  logic       banks_drained,

  output logic       start_clear,
  output logic       start_scan,
  output logic       weight_write,
  input  logic       clear_done,
  input  logic       list_done,
  output logic       part_ack
);

  typedef enum logic [2:0] {
    CLEAR_START,
    CLEAR_WAIT,
    IDLE,
    WEIGHT_WAIT,
    WEIGHT_DONE,
    END_WAIT,
    SCAN_WAIT
  } state_t;

  state_t state;

  // The drained levels are a cycle old. That is safe here because no
  // posting follows a command until it has been acknowledged.
  logic lanes_drained_q;
  logic all_drained_q;

  always_ff @(posedge clk) begin
    lanes_drained_q <= lanes_drained;
    all_drained_q   <= lanes_drained & banks_drained;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state        <= CLEAR_START;
      start_clear  <= 1'b0;
      start_scan   <= 1'b0;
      weight_write <= 1'b0;
      part_ack     <= 1'b0;
    end else begin
      start_clear  <= 1'b0;
      start_scan   <= 1'b0;
      weight_write <= 1'b0;
      part_ack     <= 1'b0;
      case (state)
        CLEAR_START: begin
          start_clear <= 1'b1;
          state       <= CLEAR_WAIT;
        end
        CLEAR_WAIT: begin
          if (clear_done) begin
            part_ack <= 1'b1;
            state    <= IDLE;
          end
        end
        IDLE: begin
          if (command_valid) begin
            case (command_opcode)
              OP_WEIGHT_WRITE: state <= WEIGHT_WAIT;
              OP_WINDOW_END:   state <= END_WAIT;
              default:         part_ack <= 1'b1;
            endcase
          end
        end
        WEIGHT_WAIT: begin
          if (lanes_drained_q) begin
            weight_write <= 1'b1;
            state        <= WEIGHT_DONE;
          end
        end
        WEIGHT_DONE: begin
          part_ack <= 1'b1;
          state    <= IDLE;
        end
        END_WAIT: begin
          if (all_drained_q) begin
            start_scan <= 1'b1;
            state      <= SCAN_WAIT;
          end
        end
        SCAN_WAIT: begin
          if (list_done) begin
            part_ack <= 1'b1;
            state    <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
