// Age-ordered pick of the oldest entry with both operands ready.
module rs_select #(
  parameter int ENTRIES = 13
) (
  input  logic               clk_a,
  input  logic               clk_b,
  input  logic               rst_n,
  input  logic               issue_disable,
  input  logic [ENTRIES-1:0] request,
  input  logic [ENTRIES-1:0] write,
  output logic [ENTRIES-1:0] oldest,       // oldest ready entry, issue disable aside
  output logic [ENTRIES-1:0] pick
);

  localparam int PAIRS = ENTRIES * (ENTRIES - 1) / 2;
  localparam int LOW_PAIRS = PAIRS / 2;

  logic [PAIRS-1:0]                age;          // pair (i, j) with i < j: i is older
  logic [PAIRS-1:0]                age_next;
  logic [LOW_PAIRS-1:0]            age_low;
  logic [PAIRS-LOW_PAIRS-1:0]      age_high;
  logic [ENTRIES*ENTRIES-1:0]      older;        // bit i*ENTRIES+j: i is older than j
  logic [ENTRIES-1:0]              blocked;

  // AGE MATRIX
  // Only the upper triangle is stored, row by row. A written entry becomes younger than every other.
  always_comb begin
    int pair;
    pair = 0;
    for (int i = 0; i < ENTRIES; i++) begin
      older[i*ENTRIES + i] = 1'b0;
      for (int j = 0; j < ENTRIES; j++) begin
        if (j > i) begin
          older[i*ENTRIES + j] = age[pair];
          older[j*ENTRIES + i] = ~age[pair];
          age_next[pair] = write[j] | (age[pair] & ~write[i]);
          pair = pair + 1;
        end
      end
    end
  end

  always_ff @(posedge clk_a) begin
    if (!rst_n) begin
      age_low <= '0;
    end else begin
      age_low <= age_next[LOW_PAIRS-1:0];
    end
  end

  always_ff @(posedge clk_b) begin
    if (!rst_n) begin
      age_high <= '0;
    end else begin
      age_high <= age_next[PAIRS-1:LOW_PAIRS];
    end
  end

  assign age = {age_high, age_low};

  // OLDEST REQUEST
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      logic any_older;
      any_older = 1'b0;
      for (int j = 0; j < ENTRIES; j++) begin
        any_older = any_older | (request[j] & older[j*ENTRIES + i]);
      end
      blocked[i] = any_older;
    end
  end

  // The grant tag mux takes its own copy of the pick, ahead of the issue disable gate,
  // so that the grant path does not wait for the buffer tree of the wide issue mux.
  assign oldest = request & ~blocked;
  assign pick = oldest & {ENTRIES{~issue_disable}};

endmodule
