// scan test patterns on the final netlists, played from a cycle table of dft/cycles.py
`timescale 1ns/1ps

module scan_patterns_tb;

  localparam int CHAINS = 40;
  localparam int INPUTS = 145;
  localparam int OUTPUTS = 124;

  logic tester_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  logic [INPUTS-1:0] in_bits;
  wire [OUTPUTS-1:0] out_bits;

  // every input but the clocks and scan_in, in the order of the names below
  wire cfg_rst_n, core_rst_n, trst_n, test_mode, scan_en, cin_valid, mo_ready, reg_req, reg_we, tms, tdi;
  wire [10:0] cin_col, cin_row;
  wire [63:0] cin_data;
  wire [15:0] reg_addr;
  wire [31:0] reg_wdata;
  assign {cfg_rst_n, core_rst_n, trst_n, test_mode, scan_en, cin_valid, mo_ready, reg_req, reg_we, tms, tdi,
          cin_col, cin_row, cin_data, reg_addr, reg_wdata} = in_bits;
  localparam string IN_NAMES [16] = '{"cfg_rst_n", "core_rst_n", "trst_n", "test_mode", "scan_en", "cin_valid",
    "mo_ready", "reg_req", "reg_we", "tms", "tdi", "cin_col", "cin_row", "cin_data", "reg_addr", "reg_wdata"};
  localparam int IN_WIDTHS [16] = '{1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 11, 11, 64, 16, 32};

  // every output but scan_out, in the order of the names below
  wire cin_ready, mo_valid, reg_ack, tdo;
  wire [10:0] mo_col, mo_row;
  wire [63:0] mo_data;
  wire [1:0] mo_stripe;
  wire [31:0] reg_rdata;
  assign out_bits = {cin_ready, mo_valid, reg_ack, tdo, mo_col, mo_row, mo_data, mo_stripe, reg_rdata};
  localparam string OUT_NAMES [9] = '{"cin_ready", "mo_valid", "reg_ack", "tdo", "mo_col", "mo_row", "mo_data",
    "mo_stripe", "reg_rdata"};
  localparam int OUT_WIDTHS [9] = '{1, 1, 1, 1, 11, 11, 64, 2, 32};

  criffel_lrc dut (
    .core_clk(tester_clk), .cfg_clk(tester_clk), .tck(1'b0),
    .cfg_rst_n(cfg_rst_n), .core_rst_n(core_rst_n), .trst_n(trst_n),
    .test_mode(test_mode), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out),
    .cin_valid(cin_valid), .cin_col(cin_col), .cin_row(cin_row), .cin_data(cin_data), .cin_ready(cin_ready),
    .mo_ready(mo_ready), .mo_valid(mo_valid), .mo_col(mo_col), .mo_row(mo_row), .mo_data(mo_data),
    .mo_stripe(mo_stripe),
    .reg_req(reg_req), .reg_we(reg_we), .reg_addr(reg_addr), .reg_wdata(reg_wdata), .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .tms(tms), .tdi(tdi), .tdo(tdo)
  );

  typedef struct {
    real period, inputs, strobe, rise, fall;
  } edges_t;

  int fd;
  int stop_first;
  int report_limit = 10;
  edges_t shift_edges, capture_edges;
  int shift_cycles;
  int lengths [CHAINS];
  int in_position [INPUTS];
  int out_position [OUTPUTS];
  string out_name [OUTPUTS];
  logic [INPUTS-1:0] shift_bits, setup_bits;
  int setup_cycles;
  int pattern_count;

  longint bits_compared = 0;
  longint mismatches = 0;
  longint cycles_played = 0;
  int patterns_captured = 0;
  string first_mismatch = "";

  function automatic void table_error(string text);
    $fatal(1, "PATTERNS ERROR cycle table: %s", text);
  endfunction

  // canonical bit names, most significant bit of the packed vector first
  function automatic void bit_names(input string names [], input int widths [], output string bits [$]);
    bits = {};
    foreach (names[port])
      for (int index = widths[port] - 1; index >= 0; index--)
        bits.push_back(widths[port] == 1 ? names[port] : $sformatf("%s[%0d]", names[port], index));
  endfunction

  function automatic void read_word(string expected);
    string word;
    if ($fscanf(fd, " %s", word) != 1 || word != expected)
      table_error($sformatf("'%s' expected, '%s' found", expected, word));
  endfunction

  // the table's names in its order, as positions in the packed vector
  function automatic void read_names(string kind, input string canonical [$], output int position [$]);
    int count;
    int seen [string];
    position = {};
    read_word(kind);
    if ($fscanf(fd, " %d", count) != 1 || count != canonical.size())
      table_error($sformatf("%0d %s, the bench has %0d", count, kind, canonical.size()));
    foreach (canonical[index]) seen[canonical[index]] = -1;
    for (int file_index = 0; file_index < count; file_index++) begin
      string name;
      void'($fscanf(fd, " %s", name));
      if (!seen.exists(name)) table_error($sformatf("%s %s is not a port of the bench", kind, name));
      if (seen[name] >= 0) table_error($sformatf("%s %s twice", kind, name));
      seen[name] = file_index;
      foreach (canonical[index])
        if (canonical[index] == name) position.push_back(canonical.size() - 1 - index);
    end
  endfunction

  function automatic logic [INPUTS-1:0] input_bits(string text);
    logic [INPUTS-1:0] bits = 'x;
    if (text.len() != INPUTS) table_error($sformatf("input string of %0d characters", text.len()));
    for (int index = 0; index < INPUTS; index++)
      case (text[index])
        "0": bits[in_position[index]] = 1'b0;
        "1": bits[in_position[index]] = 1'b1;
        default: table_error($sformatf("input value '%s'", text.substr(index, index)));
      endcase
    return bits;
  endfunction

  function automatic void read_edges(string name, output edges_t edges);
    read_word("timing");
    read_word(name);
    if ($fscanf(fd, " %f %f %f %f %f", edges.period, edges.inputs, edges.strobe, edges.rise, edges.fall) != 5)
      table_error($sformatf("timing %s", name));
    if (!(edges.inputs == 0 && edges.strobe > 0 && edges.rise > edges.strobe && edges.fall > edges.rise &&
          edges.period > edges.fall))
      table_error($sformatf("timing %s out of order", name));
  endfunction

  function automatic void mismatch(string text);
    mismatches++;
    if (first_mismatch == "") first_mismatch = text;
    if (mismatches <= report_limit) $display("MISMATCH %s", text);
  endfunction

  function automatic void finish_run();
    if (mismatches == 0) begin
      $display("PATTERNS PASS %0d patterns, %0d bits compared, %0d tester cycles", patterns_captured,
               bits_compared, cycles_played);
      $finish;
    end
    $display("PATTERNS FAIL %0d mismatches in %0d bits compared, %0d patterns, %0d tester cycles%s; first: %s",
             mismatches, bits_compared, patterns_captured, cycles_played,
             stop_first ? " (stopped at the first mismatch)" : "", first_mismatch);
    $fatal(1, "PATTERNS FAIL");
  endfunction

  task automatic shift_cycle(logic [CHAINS-1:0] load, logic [CHAINS-1:0] expected, int unloaded, int position);
    in_bits = shift_bits;
    scan_in = load;
    #(shift_edges.strobe);
    for (int chain = 0; chain < CHAINS; chain++)
      if (expected[chain] !== 1'bx) begin
        bits_compared++;
        if (scan_out[chain] !== expected[chain])
          mismatch($sformatf("pattern %0d cycle %0d port scan_out[%0d] chain %0d flop %0d expected %b seen %b",
                             unloaded, position, chain, chain, lengths[chain] - position, expected[chain],
                             scan_out[chain]));
      end
    #(shift_edges.rise - shift_edges.strobe) tester_clk = 1'b1;
    #(shift_edges.fall - shift_edges.rise) tester_clk = 1'b0;
    #(shift_edges.period - shift_edges.fall);
    cycles_played++;
  endtask

  task automatic settle_cycle(string inputs);
    in_bits = input_bits(inputs);
    scan_in = '0;
    #(shift_edges.period);
    cycles_played++;
  endtask

  task automatic capture_cycle(int pattern, string inputs, string expected);
    in_bits = input_bits(inputs);
    scan_in = '0;
    if (expected.len() != OUTPUTS) table_error($sformatf("output string of %0d characters", expected.len()));
    #(capture_edges.strobe);
    for (int index = 0; index < OUTPUTS; index++) begin
      logic seen, value;
      seen = out_bits[out_position[index]];
      case (expected[index])
        "0": value = 1'b0;
        "1": value = 1'b1;
        "X": continue;
        default: table_error($sformatf("output value '%s'", expected.substr(index, index)));
      endcase
      bits_compared++;
      if (seen !== value)
        mismatch($sformatf("pattern %0d cycle capture port %s expected %b seen %b", pattern, out_name[index],
                           value, seen));
    end
    #(capture_edges.rise - capture_edges.strobe) tester_clk = 1'b1;
    #(capture_edges.fall - capture_edges.rise) tester_clk = 1'b0;
    #(capture_edges.period - capture_edges.fall);
    cycles_played++;
    patterns_captured++;
  endtask

  initial begin
    string path, word, text;
    string in_canonical [$], out_canonical [$];
    int positions [$];
    int version, chains, total;

    if (!$value$plusargs("cycles=%s", path)) $fatal(1, "PATTERNS ERROR no +cycles=FILE");
    stop_first = $test$plusargs("stop_first");
    void'($value$plusargs("report=%d", report_limit));
    fd = $fopen(path, "r");
    if (fd == 0) $fatal(1, "PATTERNS ERROR cannot open %s", path);

    // header
    bit_names(IN_NAMES, IN_WIDTHS, in_canonical);
    bit_names(OUT_NAMES, OUT_WIDTHS, out_canonical);
    if (in_canonical.size() != INPUTS || out_canonical.size() != OUTPUTS)
      $fatal(1, "PATTERNS ERROR bench port tables: %0d inputs, %0d outputs", in_canonical.size(), out_canonical.size());
    void'($fscanf(fd, " %s", word));
    while (word.substr(0, 0) == "#") begin
      void'($fgets(text, fd));
      void'($fscanf(fd, " %s", word));
    end
    if (word != "cycles") table_error($sformatf("'cycles' expected, '%s' found", word));
    if ($fscanf(fd, " %d", version) != 1 || version != 1) table_error("version");
    read_edges("shift", shift_edges);
    read_edges("capture", capture_edges);
    read_word("chains");
    if ($fscanf(fd, " %d %d", chains, shift_cycles) != 2 || chains != CHAINS) table_error("chains");
    foreach (lengths[chain])
      if ($fscanf(fd, " %d", lengths[chain]) != 1) table_error("chain lengths");
    read_names("inputs", in_canonical, positions);
    foreach (positions[index]) in_position[index] = positions[index];
    read_names("outputs", out_canonical, positions);
    foreach (positions[index]) out_position[index] = positions[index];
    foreach (out_position[index]) out_name[index] = out_canonical[OUTPUTS - 1 - out_position[index]];
    read_word("shift_inputs");
    void'($fscanf(fd, " %s", text));
    shift_bits = input_bits(text);
    read_word("setup");
    if ($fscanf(fd, " %d %s", setup_cycles, text) != 2) table_error("setup");
    setup_bits = input_bits(text);
    read_word("patterns");
    if ($fscanf(fd, " %d", pattern_count) != 1) table_error("patterns");
    for (int index = 0; index < pattern_count; index++)
      if ($fscanf(fd, " %d", version) != 1) table_error("pattern list");
    $display("PATTERNS TABLE %s: %0d patterns, %0d shift cycles, edges shift %0g/%0g/%0g/%0g capture %0g/%0g/%0g/%0g",
             path, pattern_count, shift_cycles, shift_edges.inputs, shift_edges.strobe, shift_edges.rise,
             shift_edges.fall, capture_edges.inputs, capture_edges.strobe, capture_edges.rise, capture_edges.fall);

    // resets with the clocks stopped
    in_bits = setup_bits;
    #(setup_cycles * shift_edges.period);

    forever begin
      if ($fscanf(fd, " %s", word) != 1) table_error("cut short, no end line");
      if (word == "S") begin
        int loaded, unloaded, position;
        logic [CHAINS-1:0] load, expected;
        if ($fscanf(fd, " %d %d %d %b %b", loaded, unloaded, position, load, expected) != 5)
          table_error($sformatf("shift line after %0d cycles", cycles_played));
        shift_cycle(load, expected, unloaded, position);
      end else if (word == "W") begin
        int pattern;
        string inputs;
        if ($fscanf(fd, " %d %s", pattern, inputs) != 2)
          table_error($sformatf("settle line after %0d cycles", cycles_played));
        settle_cycle(inputs);
      end else if (word == "C") begin
        int pattern;
        string inputs, expected;
        if ($fscanf(fd, " %d %s %s", pattern, inputs, expected) != 3)
          table_error($sformatf("capture line after %0d cycles", cycles_played));
        capture_cycle(pattern, inputs, expected);
      end else if (word == "end") begin
        if ($fscanf(fd, " %d", total) != 1 || total != cycles_played)
          table_error($sformatf("end after %0d cycles, %0d announced", cycles_played, total));
        if (patterns_captured != pattern_count)
          table_error($sformatf("%0d patterns captured, %0d announced", patterns_captured, pattern_count));
        break;
      end else
        table_error($sformatf("unknown line '%s'", word));
      if (stop_first && mismatches) break;
    end
    $fclose(fd);
    finish_run();
  end

endmodule
