// TAP driver for the gate-level benches: plays the TCK vectors that scripts/svf_vectors.py makes of SVF files
`timescale 1ns/1ps
module svf_player (
  output logic tck,
  output logic trst_n,
  output logic tms,
  output logic tdi,
  input  logic tdo
);

  localparam int RECORD_CYCLE = 1;
  localparam int RECORD_RUN = 2;
  localparam int RECORD_TRST = 3;
  localparam int RECORD_SCAN = 4;
  localparam int RECORD_SCAN_END = 5;
  localparam int RECORD_UPDATE = 6;
  localparam int RECORD_PERIOD = 7;
  localparam int RECORD_PAUSE = 8;
  localparam int DONT_CARE = 2;
  localparam int IR_SCAN = 16;
  localparam int MAX_LENGTH = 1024;

  // The last scan, for the bench: its SVF line, the IR under which it ran (16 for SIR, -1 if
  // unknown), and its bits LSB first
  int                    scan_line;
  int                    scan_ir;
  int                    scan_length;
  logic [MAX_LENGTH-1:0] scan_tdi;
  logic [MAX_LENGTH-1:0] scan_tdo;
  logic [MAX_LENGTH-1:0] scan_expected;
  logic [MAX_LENGTH-1:0] scan_mask;
  bit                    scan_matched;

  int  errors = 0;
  int  scans = 0;
  longint cycles = 0;
  bit  finished = 1'b0;
  event scan_begin;
  event scan_end;
  event update;

  realtime half_period = 25.0;
  int      vectors = 0;
  int      record_count = 0;
  int      bit_index = -1;

  initial begin
    tck = 1'b0;
    trst_n = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;
  end

  task automatic open_vectors(input string path);
    vectors = $fopen(path, "r");
    if (vectors == 0) begin
      $display("SVF_PLAYER ERROR: cannot open %s", path);
      errors++;
      finished = 1'b1;
    end
  endtask

  // TMS and TDI change on the falling edge, and TDO is taken just before the rising edge
  task automatic step(input logic next_tms, input logic next_tdi, output logic sampled);
    tck = 1'b0;
    tms = next_tms;
    tdi = next_tdi;
    #(half_period);
    sampled = tdo;
    tck = 1'b1;
    #(half_period);
    cycles++;
  endtask

  function automatic string hex(input logic [MAX_LENGTH-1:0] word, input int length);
    string text;
    text = "";
    for (int nibble = (length + 3) / 4 - 1; nibble >= 0; nibble--) begin
      text = {text, $sformatf("%h", word[nibble * 4 +: 4])};
    end
    return text;
  endfunction

  task automatic finish_scan();
    string kind;
    kind = scan_ir == IR_SCAN ? "SIR" : "SDR";
    scans++;
    if (scan_matched) begin
      $display("SVF line %0d: %s %0d TDI %s, TDO %s as expected", scan_line, kind, scan_length,
               hex(scan_tdi, scan_length), hex(scan_tdo, scan_length));
    end else begin
      errors++;
      $display("SVF MISMATCH line %0d: %s %0d TDI %s, TDO %s, expected %s under mask %s", scan_line, kind,
               scan_length, hex(scan_tdi, scan_length), hex(scan_tdo, scan_length),
               hex(scan_expected, scan_length), hex(scan_mask, scan_length));
    end
    -> scan_end;
  endtask

  // Plays records up to the end of the current SVF file
  task automatic play();
    int op;
    int a;
    int b;
    int c;
    int count;
    logic sampled;
    if (vectors == 0) begin
      return;
    end
    forever begin
      count = $fscanf(vectors, "%d %d %d %d\n", op, a, b, c);
      if (count != 4) begin
        finished = 1'b1;
        return;
      end
      record_count++;
      case (op)
        RECORD_CYCLE: begin
          step(a[0], b[0], sampled);
          if (bit_index >= 0) begin
            scan_tdi[bit_index] = b[0];
            scan_tdo[bit_index] = sampled;
            scan_expected[bit_index] = c == DONT_CARE ? 1'b0 : c[0];
            scan_mask[bit_index] = c != DONT_CARE;
            if (c != DONT_CARE && sampled !== c[0]) begin
              scan_matched = 1'b0;
            end
            bit_index++;
          end
        end
        RECORD_RUN: begin
          repeat (a) step(b[0], 1'b0, sampled);
        end
        RECORD_TRST: begin
          trst_n = a[0];
        end
        RECORD_SCAN: begin
          if (c > MAX_LENGTH) begin
            $display("SVF_PLAYER ERROR: line %0d scans %0d bits, more than %0d", a, c, MAX_LENGTH);
            errors++;
            finished = 1'b1;
            return;
          end
          scan_line = a;
          scan_ir = b;
          scan_length = c;
          scan_tdi = '0;
          scan_tdo = '0;
          scan_expected = '0;
          scan_mask = '0;
          scan_matched = 1'b1;
          bit_index = 0;
          -> scan_begin;
        end
        RECORD_SCAN_END: begin
          if (bit_index != scan_length) begin
            $display("SVF_PLAYER ERROR: line %0d shifted %0d of %0d bits", scan_line, bit_index, scan_length);
            errors++;
          end
          bit_index = -1;
          finish_scan();
        end
        RECORD_UPDATE: begin
          -> update;
        end
        RECORD_PERIOD: begin
          half_period = a / 2000.0;
        end
        RECORD_PAUSE: begin
          return;
        end
        default: begin
          $display("SVF_PLAYER ERROR: record %0d of op %0d", record_count, op);
          errors++;
          finished = 1'b1;
          return;
        end
      endcase
    end
  endtask

endmodule
