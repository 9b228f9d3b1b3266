// ----------------------------------------------------------------------------
// vmc_model_check.sv
// RTL check of hash and networks against model vectors
// ----------------------------------------------------------------------------

module vmc_model_check;

  localparam int MAX_VECTORS = 65536;

  logic [383:0] vectors [MAX_VECTORS];
  logic [383:0] current;
  logic [383:0] delayed [2];

  logic         clk;
  logic [11:0]  base;
  logic [3:0]   stride;
  logic [3:0]   stage;
  logic         rev;
  logic [3:0]   fold;
  logic [31:0]  ctrl;
  logic [15:0][7:0] row;
  logic [15:0][3:0] lane;
  logic [511:0] write_in;
  logic [511:0] write_out;
  logic [511:0] read_in;
  logic [511:0] read_out;

  string        path;
  int           count;
  int           errors;
  int           failing;
  logic         request_failed;

  // Designs under check
  for (genvar bank = 0; bank < 16; bank++) begin : gen_bank
    vmc_bank_agen #(.BANK(bank)) agen (
      .base   (base),
      .stride (stride),
      .stage  (stage),
      .rev    (rev),
      .row    (row[bank]),
      .lane   (lane[bank])
    );
  end

  assign fold = base[3:0] ^ base[7:4] ^ base[11:8];

  vmc_net_ctrl net_ctrl (
    .stride_low (stride[1:0]),
    .rev        (rev),
    .fold       (fold),
    .ctrl       (ctrl)
  );

  vmc_bfly_net #(.MIRROR(1'b0)) write_net (
    .clk      (clk),
    .data_in  (write_in),
    .ctrl     (ctrl),
    .data_out (write_out)
  );

  vmc_bfly_net #(.MIRROR(1'b1)) read_net (
    .clk      (clk),
    .data_in  (read_in),
    .ctrl     (ctrl),
    .data_out (read_out)
  );

  // Word tags, unique per request, position and network
  function automatic logic [31:0] tag(input int number, input int position, input logic read);
    logic [12:0] low;
    low = 13'(number);
    return {4'(position), read, 1'b0, low, ~low};
  endfunction

  function automatic void report(input string what, input int number, input logic [383:0] word);
    if (errors < 10) begin
      $display("mismatch %s request %0d base %03h stride %0d stage %0d rev %0d", what, number,
               word[11:0], word[15:12], word[19:16], word[20]);
    end
    errors = errors + 1;
  endfunction

  // Stimulus and checks
  initial begin
    clk = 1'b0;
    errors = 0;
    failing = 0;
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors=file");
    end
    if (!$value$plusargs("count=%d", count)) begin
      $fatal(1, "no +count=number");
    end
    $readmemh(path, vectors);

    for (int number = 0; number < count + 2; number++) begin
      request_failed = 1'b0;

      // drive request
      current = number < count ? vectors[number] : '0;
      base = current[11:0];
      stride = current[15:12];
      stage = current[19:16];
      rev = current[20];
      for (int position = 0; position < 16; position++) begin
        write_in[32*position +: 32] = tag(number, position, 1'b0);
        read_in[32*position +: 32] = tag(number, position, 1'b1);
      end
      #1;

      // address generation and controls
      if (number < count) begin
        if (ctrl != current[55:24]) begin
          report("ctrl", number, current);
          request_failed = 1'b1;
        end
        for (int bank = 0; bank < 16; bank++) begin
          if (row[bank] != current[56 + 8*bank +: 8] || lane[bank] != current[184 + 4*bank +: 4]) begin
            report("bank address", number, current);
            request_failed = 1'b1;
          end
        end
      end

      // networks, two edges later
      if (number >= 2) begin
        for (int position = 0; position < 16; position++) begin
          if (write_out[32*position +: 32] != tag(number - 2, int'(delayed[1][248 + 4*position +: 4]), 1'b0)) begin
            report("write network", number - 2, delayed[1]);
            request_failed = 1'b1;
          end
          if (read_out[32*position +: 32] != tag(number - 2, int'(delayed[1][312 + 4*position +: 4]), 1'b1)) begin
            report("read network", number - 2, delayed[1]);
            request_failed = 1'b1;
          end
        end
      end
      if (request_failed) begin
        failing = failing + 1;
      end

      // clock edge
      clk = 1'b1;
      #1;
      clk = 1'b0;
      delayed[1] = delayed[0];
      delayed[0] = current;
      #1;
    end

    if (errors == 0) begin
      $display("RESULT PASS: %0d requests", count);
    end else begin
      $display("RESULT FAIL: %0d mismatches in %0d cycles, %0d requests", errors, failing, count);
      $fatal(1, "RTL differs from the model");
    end
    $finish;
  end

endmodule
