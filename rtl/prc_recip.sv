// Reciprocal of a positive pivot by restoring division, one quotient bit per cycle.
module prc_recip (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [22:0] pivot,        // 1 .. 2^23 - 1
  output logic        done,         // one-cycle pulse with the result
  output logic [4:0]  exponent,
  output logic [22:0] mantissa
);

  typedef enum logic [1:0] {
    IDLE,
    NORMALIZE,
    DIVIDE
  } state_t;

  state_t      state;
  logic [4:0]  count;
  logic [22:0] pivot_reg;
  logic [22:0] divisor;
  logic [22:0] remainder;
  logic [4:0]  zeros;
  logic [23:0] trial;
  logic [23:0] difference;

  // LEADING ZEROS
  always_comb begin
    zeros = 5'd22;
    for (int bit_index = 0; bit_index < 23; bit_index++) begin
      if (pivot_reg[bit_index]) begin
        zeros = 5'(22 - bit_index);
      end
    end
  end

  // DIVISION STEP
  assign trial = {remainder, 1'b1};
  assign difference = trial - {1'b0, divisor};

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= NORMALIZE;
          end
        end
        NORMALIZE: begin
          state <= DIVIDE;
        end
        DIVIDE: begin
          if (count == 5'd22) begin
            state <= IDLE;
            done <= 1'b1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // DATA
  always_ff @(posedge clk) begin
    if (state == IDLE && start) begin
      pivot_reg <= pivot;
    end
    if (state == NORMALIZE) begin
      divisor <= pivot_reg << zeros;
      exponent <= zeros;
      remainder <= 23'h3fffff;
      count <= 5'd0;
    end
    if (state == DIVIDE) begin
      count <= count + 5'd1;
      if (difference[23]) begin
        remainder <= trial[22:0];
        mantissa <= {mantissa[21:0], 1'b0};
      end else begin
        remainder <= difference[22:0];
        mantissa <= {mantissa[21:0], 1'b1};
      end
    end
  end

endmodule
