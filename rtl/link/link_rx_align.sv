// Eye and word alignment of the nine receive pairs on the idle training pattern.
module link_rx_align #(
  parameter int HALF_BIT = 40,
  parameter int SETTLE   = 6,
  parameter int SAMPLES  = 16,
  parameter int FRAME_TARGET = 63     // preferred frame pair tap, mid-range leaves room for skew
) (
  input  logic            clk,
  input  logic            rst,
  input  logic            start,              // level from the link state machine
  input  logic [8:0][3:0] sample,             // registered gearbox words, pair 8 is the frame, bit 3 oldest
  output logic [8:0]      dly_loadn,
  output logic [8:0]      dly_move,
  output logic [8:0]      dly_dir,
  output logic            done,
  output logic            fail,
  output logic [3:0]      symbol,             // aligned frame symbol
  output logic [31:0]     word,               // aligned data word, pair l in bits 4l+3..4l
  output logic [8:0][6:0] tap
);

  localparam logic [3:0] SYM_IDLE = 4'b1000;
  localparam logic [3:0] TRAINING = 4'b1010;

  localparam logic [2:0] A_IDLE = 3'd0;
  localparam logic [2:0] A_FRAME = 3'd1;
  localparam logic [2:0] A_DATA = 3'd2;
  localparam logic [2:0] A_OFFSET = 3'd3;
  localparam logic [2:0] A_DONE = 3'd4;
  localparam logic [2:0] A_FAIL = 3'd5;
  localparam logic [2:0] A_NEXT = 3'd6;
  localparam logic [2:0] A_CHECK = 3'd7;

  logic [2:0]       state;
  logic [8:0][3:0] older;
  logic [8:0][3:0] oldest;
  logic [8:0][11:0] window;                   // bit 11 oldest
  logic [3:0]      frame_offset;
  logic [7:0][3:0] data_offset;
  logic [3:0]      boundary_count;
  logic [1:0]      boundary;
  logic [3:0]      frame_value;
  logic [3:0]      frame_now;
  logic [7:0][3:0] data_now;
  logic [7:0][3:0] data_seen;
  logic [7:0][3:0] data_late;
  logic            idle_now;
  logic [1:0]      idle_history;
  logic            idle_run;
  logic [3:0]      pair;                     // pair under search, 8 is the frame
  logic            eye_start;
  logic            eye_qualify;
  logic [3:0]      eye_value;
  logic [6:0]      eye_target;
  logic            eye_loadn;
  logic            eye_move;
  logic            eye_dir;
  logic [6:0]      eye_tap;
  logic            eye_done;
  logic            eye_fail;
  logic [3:0]      eye_final;
  logic [7:0]      pair_later;
  logic [7:0]      pair_true;                // final value 1010, pair on the frame's bit
  logic [7:0]      pair_inverse;             // final value 0101, pair a bit off
  logic            pairs_bad;                // some pair saw neither

  // SAMPLE WINDOW
  always_ff @(posedge clk) begin
    older  <= sample;
    oldest <= older;
  end

  initial begin
    older  = '0;
    oldest = '0;
  end

  always_comb
    for (int p = 0; p < 9; p++) window[p] = {oldest[p], older[p], sample[p]};

  // FRAME BOUNDARY
  // Every legal symbol starts with 1 and ends with 0, so exactly one 0-to-1 step falls in
  // any four bit positions, and it marks the word start.
  always_comb begin
    boundary_count = '0;
    boundary       = '0;
    for (int i = 0; i < 4; i++)
      if (!window[8][8-i] && window[8][7-i]) begin
        boundary_count = boundary_count + 1'b1;
        boundary       = 2'(i);
      end
    frame_value = {boundary_count == 4'd1, 1'b0, boundary};
  end

  // ALIGNED SYMBOL AND DATA
  // Offset o takes bits 11-o down to 8-o of a window, o counted from the oldest bit
  function automatic logic [3:0] pick(input logic [11:0] bits, input logic [3:0] offset);
    return 4'(bits >> (4'd8 - offset));
  endfunction

  always_comb begin
    frame_now = pick(window[8], frame_offset);
    for (int p = 0; p < 8; p++) data_now[p] = pick(window[p], data_offset[p]);
  end

  // Data pairs are measured two words late against registered idle flags, so that the words
  // on both sides are known idle and the qualifier is a gate away from flops
  always_ff @(posedge clk) begin
    if (rst) begin
      idle_now     <= 1'b0;
      idle_history <= '0;
      data_seen    <= '0;
      data_late    <= '0;
    end else begin
      idle_now     <= frame_now == SYM_IDLE;
      idle_history <= {idle_history[0], idle_now};
      for (int p = 0; p < 8; p++) data_seen[p] <= pick(window[p], frame_offset);
      data_late    <= data_seen;
    end
  end

  assign idle_run = idle_now && (idle_history == 2'b11);

  // SHARED EYE SEARCH
  // One searcher visits the pairs in turn, frame pair first. Its inputs and the delay controls
  // are registered on both sides of the pair select, which adds two cycles to its settle time.
  always_ff @(posedge clk) begin
    eye_qualify <= (pair == 4'd8) || idle_run;
    eye_value   <= (pair == 4'd8) ? frame_value : data_late[pair[2:0]];
    eye_target  <= (pair == 4'd8) ? 7'(FRAME_TARGET) : tap[8];
  end

  initial begin
    eye_qualify = 1'b0;
    eye_value   = '0;
    eye_target  = '0;
  end

  link_rx_eye #(.HALF_BIT(HALF_BIT), .SETTLE(SETTLE + 2), .SAMPLES(SAMPLES)) u_eye (
    .clk(clk), .rst(rst), .start(eye_start), .qualify(eye_qualify), .value(eye_value),
    .target(eye_target), .dly_loadn(eye_loadn), .dly_move(eye_move), .dly_dir(eye_dir),
    .tap(eye_tap), .done(eye_done), .fail(eye_fail), .final_value(eye_final)
  );

  always_ff @(posedge clk) begin
    for (int p = 0; p < 9; p++) begin
      dly_loadn[p] <= !(pair == 4'(p) && eye_start && !eye_loadn);
      dly_move[p]  <= pair == 4'(p) && eye_start && eye_move;
      dly_dir[p]   <= eye_dir;
    end
  end

  initial begin
    dly_loadn = '0;
    dly_move  = '0;
    dly_dir   = '0;
  end

  // The tap of the pair under search follows the searcher, and every data pair keeps its tap and
  // the class of its final value after its search
  always_ff @(posedge clk) begin
    if (rst) begin
      tap          <= '0;
      pair_true    <= '0;
      pair_inverse <= '0;
    end else begin
      for (int p = 0; p < 9; p++)
        if (pair == 4'(p) && eye_start) tap[p] <= eye_tap;
      for (int p = 0; p < 8; p++)
        if (pair == 4'(p) && eye_start && eye_done) begin
          pair_true[p]    <= eye_final == TRAINING;
          pair_inverse[p] <= eye_final == ~TRAINING;
        end
    end
  end

  // The results are reduced in the check step, a cycle ahead of the offset step
  always_ff @(posedge clk) begin
    for (int p = 0; p < 8; p++) pair_later[p] <= tap[p] > tap[8];
    pairs_bad <= |(~pair_true & ~pair_inverse);
  end

  initial begin
    pair_later = '0;
    pairs_bad  = 1'b0;
  end

  // SEQUENCE
  // The frame pair is centred first and fixes the word boundary. Each data pair is then
  // centred as close to the frame pair's tap as its eyes allow. Where that leaves a pair a
  // bit early or late, the training pattern shows it as 0101 and the pair's offset moves
  // one bit towards the side with more delay. The searcher is idled for a cycle between pairs
  // so that it starts again from its load step.
  always_ff @(posedge clk) begin
    if (rst || !start) begin
      state        <= A_IDLE;
      pair         <= 4'd8;
      eye_start    <= 1'b0;
      frame_offset <= 4'd4;
      data_offset  <= {8{4'd4}};
    end else begin
      case (state)
        A_IDLE: begin
          eye_start <= 1'b1;
          state     <= A_FRAME;
        end

        A_FRAME: begin
          if (eye_fail || (eye_done && !eye_final[3])) begin
            state <= A_FAIL;
          end else if (eye_done) begin
            frame_offset <= 4'd4 + {2'b00, eye_final[1:0]};
            data_offset  <= {8{4'd4 + {2'b00, eye_final[1:0]}}};
            pair         <= 4'd0;
            eye_start    <= 1'b0;
            state        <= A_NEXT;
          end
        end

        A_NEXT: begin
          eye_start <= 1'b1;
          state     <= A_DATA;
        end

        A_DATA: begin
          if (eye_fail) begin
            state <= A_FAIL;
          end else if (eye_done) begin
            eye_start <= 1'b0;
            if (pair == 4'd7) begin
              pair  <= 4'd8;
              state <= A_CHECK;
            end else begin
              pair  <= pair + 1'b1;
              state <= A_NEXT;
            end
          end
        end

        A_CHECK: state <= A_OFFSET;

        A_OFFSET: begin
          state <= pairs_bad ? A_FAIL : A_DONE;
          for (int p = 0; p < 8; p++)
            if (pair_inverse[p]) data_offset[p] <= pair_later[p] ? frame_offset + 1'b1 : frame_offset - 1'b1;
        end

        default: ;
      endcase
    end
  end

  assign done = (state == A_DONE);
  assign fail = (state == A_FAIL);

  // OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    symbol <= frame_now;
    for (int p = 0; p < 8; p++) word[4*p +: 4] <= data_now[p];
  end

  initial begin
    symbol = '0;
    word   = '0;
  end

endmodule
