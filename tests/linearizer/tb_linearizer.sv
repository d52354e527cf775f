module tb_linearizer;
  import dtl_pkg::LIN_LATENCY;

  localparam int MAX_VECTORS = 8192;
  localparam string VECTOR_FILE = "tests/cases/linearizer_vectors.hex";

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic in_valid = 1'b0;
  logic [20:0] in_sum = '0;
  logic [31:0] in_a = '0;
  logic [31:0] in_inv_a = '0;
  logic [10:0] in_dark_rate = '0;
  logic [15:0] in_temp_scale = '0;
  logic out_valid;
  logic [15:0] out_result;
  logic out_clamp;

  logic [135:0] vectors [MAX_VECTORS];
  int vector_count;
  int passed = 0;
  int failed = 0;
  longint cycle = 0;

  // expected outputs in issue order
  int expected_index [$];
  longint issue_cycle [$];

  dtl_linearizer dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_sum(in_sum),
    .in_a(in_a),
    .in_inv_a(in_inv_a),
    .in_dark_rate(in_dark_rate),
    .in_temp_scale(in_temp_scale),
    .out_valid(out_valid),
    .out_result(out_result),
    .out_clamp(out_clamp)
  );

  always #0.357 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // output check
  always @(posedge clk) begin
    if (rst_n && out_valid) begin
      if (expected_index.size() == 0) begin
        $display("unexpected output at cycle %0d", cycle);
        failed++;
      end else begin
        int index;
        longint issued;
        logic [15:0] result;
        logic clamp;
        index = expected_index.pop_front();
        issued = issue_cycle.pop_front();
        result = vectors[index][19:4];
        clamp = vectors[index][0];
        if (out_result !== result || out_clamp !== clamp || cycle - issued != longint'(LIN_LATENCY)) begin
          $display("vector %0d: result %h clamp %b after %0d cycles, expected %h %b after %0d",
                   index, out_result, out_clamp, cycle - issued, result, clamp, LIN_LATENCY);
          failed++;
        end else begin
          passed++;
        end
      end
    end
  end

  // inputs change on the falling edge
  task automatic drive(input int index);
    @(negedge clk);
    in_valid = 1'b1;
    in_sum = vectors[index][132:112];
    in_a = vectors[index][111:80];
    in_inv_a = vectors[index][79:48];
    in_dark_rate = vectors[index][46:36];
    in_temp_scale = vectors[index][35:20];
    expected_index.push_back(index);
    issue_cycle.push_back(cycle);
  endtask

  task automatic idle();
    @(negedge clk);
    in_valid = 1'b0;
    in_sum = 21'h1fffff;
    in_a = '1;
  endtask

  task automatic drain();
    repeat (LIN_LATENCY + 4) idle();
  endtask

  initial begin
    $readmemh(VECTOR_FILE, vectors);
    vector_count = 0;
    while (vector_count < MAX_VECTORS && vectors[vector_count] !== {136{1'b1}}) begin
      vector_count++;
    end
    if (vector_count == 0 || vector_count == MAX_VECTORS) begin
      $display("cannot read %s", VECTOR_FILE);
      failed++;
    end

    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // one vector per cycle
    for (int index = 0; index < vector_count; index++) begin
      drive(index);
    end
    drain();

    // gaps between pixels, so that every stage holds its data while idle
    for (int index = 0; index < vector_count; index++) begin
      drive(index);
      if (index % 3 == 1) begin
        idle();
      end
      if (index % 7 == 3) begin
        repeat (index % 5) idle();
      end
    end
    drain();

    // a reset in mid-stream drops the pixels in flight
    for (int index = 0; index < 10; index++) begin
      drive(index);
    end
    @(negedge clk);
    rst_n = 1'b0;
    in_valid = 1'b0;
    expected_index.delete();
    issue_cycle.delete();
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    drain();
    for (int index = 0; index < 10; index++) begin
      drive(index);
    end
    drain();

    if (expected_index.size() != 0) begin
      $display("%0d outputs missing", expected_index.size());
      failed += expected_index.size();
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
