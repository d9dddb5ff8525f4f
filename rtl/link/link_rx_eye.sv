// Eye search on one receive pair by stepping its input delay across the training pattern.
module link_rx_eye #(
  parameter int HALF_BIT = 40,   // taps in half a bit time, 1 ns at the assumed 25 ps step
  parameter int SETTLE   = 6,
  parameter int SAMPLES  = 16
) (
  input  logic       clk,
  input  logic       rst,
  input  logic       start,          // level, dropping it abandons the search
  input  logic       qualify,        // value is usable this cycle
  input  logic [3:0] value,
  input  logic [6:0] target,         // preferred centre tap
  output logic       dly_loadn,
  output logic       dly_move,
  output logic       dly_dir,        // 0 adds a tap
  output logic [6:0] tap,
  output logic       done,
  output logic       fail,
  output logic [3:0] final_value
);

  localparam logic [3:0] S_IDLE = 4'd0;
  localparam logic [3:0] S_LOAD = 4'd1;
  localparam logic [3:0] S_SETTLE = 4'd2;
  localparam logic [3:0] S_MEASURE = 4'd3;
  localparam logic [3:0] S_DECIDE = 4'd4;
  localparam logic [3:0] S_EDGE = 4'd5;
  localparam logic [3:0] S_GOAL = 4'd6;
  localparam logic [3:0] S_MOVE_HIGH = 4'd7;
  localparam logic [3:0] S_MOVE_LOW = 4'd8;
  localparam logic [3:0] S_DONE = 4'd9;
  localparam logic [3:0] S_FAIL = 4'd10;

  localparam logic [2:0] P_STABLE = 3'd0;
  localparam logic [2:0] P_EDGE = 3'd1;
  localparam logic [2:0] P_END = 3'd2;
  localparam logic [2:0] P_CENTRE = 3'd3;
  localparam logic [2:0] P_FINAL = 3'd4;

  logic [3:0] state;
  logic [2:0] phase;
  logic [3:0] settle_count;
  logic [4:0] sample_count;
  logic [3:0] first_value;
  logic       stable;
  logic       stable_next;
  logic [3:0] base;
  logic [6:0] edge_low;
  logic [6:0] edge_high;
  logic [7:0] edge_mid;
  logic [6:0] goal;
  logic [1:0] candidate_index;
  logic [1:0] candidate_step;
  logic signed [9:0] candidate;
  logic signed [9:0] difference;
  logic [9:0] best_distance;
  logic [9:0] distance;
  logic       in_range;
  logic       tap_top;            // comparisons for the decide step, a cycle ahead
  logic       at_goal;
  logic       above_goal;
  logic       same_base;

  assign stable_next = stable && (sample_count == 0 || value == first_value);

  // The decide step reads these flags instead of comparing there. Every state that leads to it holds
  // tap, goal, base and the first value still for at least a cycle.
  always_ff @(posedge clk) begin
    tap_top    <= tap == 7'd127;
    at_goal    <= tap == goal;
    above_goal <= tap > goal;
    same_base  <= first_value == base;
  end

  initial begin
    tap_top    = 1'b0;
    at_goal    = 1'b0;
    above_goal = 1'b0;
    same_base  = 1'b0;
  end

  // NEAREST EYE CENTRE
  // Centres lie at odd multiples of half a bit from the edge. The four candidates are taken one
  // at a time over four cycles each, since this runs once per search and need not be fast.
  function automatic logic signed [9:0] centre_offset(input logic [1:0] k);
    case (k)
      2'd0:    return -10'sd3 * 10'(HALF_BIT);
      2'd1:    return -10'(HALF_BIT);
      2'd2:    return 10'(HALF_BIT);
      default: return 10'sd3 * 10'(HALF_BIT);
    endcase
  endfunction

  // SEARCH
  always_ff @(posedge clk) begin
    if (rst || !start) begin
      state        <= S_IDLE;
      phase        <= P_STABLE;
      dly_loadn    <= 1'b1;
      dly_move     <= 1'b0;
      dly_dir      <= 1'b0;
      tap          <= '0;
      settle_count <= '0;
      sample_count <= '0;
      first_value  <= '0;
      stable       <= 1'b0;
      base         <= '0;
      edge_low     <= '0;
      edge_high    <= '0;
      edge_mid     <= '0;
      goal         <= '0;
      final_value  <= '0;
      candidate_index <= '0;
      candidate_step  <= '0;
      candidate       <= '0;
      difference      <= '0;
      best_distance   <= '1;
      distance        <= '0;
      in_range        <= 1'b0;
    end else begin
      case (state)
        S_IDLE: begin
          dly_loadn <= 1'b0;
          state     <= S_LOAD;
        end

        S_LOAD: begin
          dly_loadn    <= 1'b1;
          tap          <= '0;
          phase        <= P_STABLE;
          settle_count <= 4'(SETTLE);
          state        <= S_SETTLE;
        end

        S_SETTLE: begin
          if (settle_count != 0) begin
            settle_count <= settle_count - 1'b1;
          end else begin
            sample_count <= '0;
            stable       <= 1'b1;
            state        <= (phase == P_CENTRE) ? S_DECIDE : S_MEASURE;
          end
        end

        S_MEASURE: begin
          if (qualify) begin
            if (sample_count == 0) first_value <= value;
            stable       <= stable_next;
            sample_count <= sample_count + 1'b1;
            if (sample_count == 5'(SAMPLES - 1)) state <= S_DECIDE;
          end
        end

        S_DECIDE: begin
          case (phase)
            P_STABLE: begin
              if (stable) begin
                base  <= first_value;
                phase <= P_EDGE;
              end
              state <= tap_top ? S_FAIL : S_MOVE_HIGH;
              dly_dir <= 1'b0;
            end

            P_EDGE: begin
              if (stable && same_base) begin
                state   <= tap_top ? S_FAIL : S_MOVE_HIGH;
                dly_dir <= 1'b0;
              end else if (stable) begin
                edge_low  <= tap;
                edge_high <= tap;
                state     <= S_EDGE;
              end else begin
                edge_low <= tap;
                phase    <= P_END;
                state    <= tap_top ? S_FAIL : S_MOVE_HIGH;
                dly_dir  <= 1'b0;
              end
            end

            P_END: begin
              if (stable) begin
                edge_high <= tap;
                state     <= S_EDGE;
              end else begin
                state   <= tap_top ? S_FAIL : S_MOVE_HIGH;
                dly_dir <= 1'b0;
              end
            end

            P_CENTRE: begin
              if (at_goal) begin
                phase <= P_FINAL;
                state <= S_MEASURE;
              end else begin
                dly_dir <= above_goal;
                state   <= S_MOVE_HIGH;
              end
            end

            default: begin
              final_value <= first_value;
              state       <= stable ? S_DONE : S_FAIL;
            end
          endcase
        end

        S_EDGE: begin
          edge_mid        <= ({1'b0, edge_low} + {1'b0, edge_high}) >> 1;
          candidate_index <= '0;
          candidate_step  <= '0;
          best_distance   <= '1;
          goal            <= tap;
          state           <= S_GOAL;
        end

        S_GOAL: begin
          candidate_step <= candidate_step + 1'b1;
          case (candidate_step)
            2'd0: candidate <= $signed({2'b00, edge_mid}) + centre_offset(candidate_index);
            2'd1: begin
              difference <= candidate - $signed({3'b000, target});
              in_range   <= candidate >= 0 && candidate <= 127;
            end
            2'd2: distance <= 10'(difference < 0 ? -difference : difference);
            default: begin
              if (in_range && distance < best_distance) begin
                goal          <= 7'(candidate);
                best_distance <= distance;
              end
              candidate_index <= candidate_index + 1'b1;
              if (candidate_index == 2'd3) begin
                phase        <= P_CENTRE;
                settle_count <= '0;
                state        <= S_SETTLE;
              end
            end
          endcase
        end

        // DIRECTION is sampled on the falling edge of MOVE
        S_MOVE_HIGH: begin
          dly_move <= 1'b1;
          state    <= S_MOVE_LOW;
        end

        S_MOVE_LOW: begin
          dly_move     <= 1'b0;
          tap          <= dly_dir ? tap - 1'b1 : tap + 1'b1;
          settle_count <= 4'(SETTLE);
          state        <= S_SETTLE;
        end

        default: ;
      endcase
    end
  end

  assign done = (state == S_DONE);
  assign fail = (state == S_FAIL);

endmodule
