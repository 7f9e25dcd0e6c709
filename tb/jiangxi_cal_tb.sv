// Self-checking top-level testbench of jiangxi_cal
`timescale 1ns/1ps

module jiangxi_cal_tb;

  // Interface figures
  localparam int LATENCY = 30;
  localparam int CODE_WINDOW = 4096;

  // The cases are written for the planned size, so ID must report it
  localparam int CONTEXTS = 32;
  localparam logic [31:0] ID_VALUE = 32'h4A43_0100 | CONTEXTS;
  localparam real CFG_PERIOD = 5.0;
  localparam int CAL_RESET_CYCLES = 8;
  localparam int CFG_RESET_CYCLES = 4;

  // A reset passes a two-flop synchronizer and a stream fault the ingress register and order
  // check, so a record may still leave in the first three cycles after either. From the
  // fourth on, est_valid must be low.
  localparam int CLEAR_GRACE = 4;

  // Register map
  localparam logic [31:0] ADDR_ID = 32'h0000;
  localparam logic [31:0] ADDR_COMMAND = 32'h0004;
  localparam logic [31:0] ADDR_STATUS = 32'h0008;
  localparam logic [31:0] ADDR_BURSTS = 32'h000C;
  localparam logic [31:0] ADDR_PILOTS = 32'h0010;
  localparam logic [31:0] ADDR_SB_FIRST = 32'h0014;
  localparam logic [31:0] ADDR_SB_WIDTH = 32'h0018;
  localparam logic [31:0] ADDR_ELEM_BASE = 32'h001C;
  localparam logic [31:0] ADDR_STEP_LIMIT = 32'h0020;
  localparam logic [31:0] ADDR_WEIGHT_SHIFT = 32'h0024;
  localparam logic [31:0] ADDR_DELAY_SCALE = 32'h0028;
  localparam logic [31:0] ADDR_FLIP_DATA = 32'h0030;
  localparam logic [31:0] ADDR_FLIP_CHECK = 32'h0034;
  localparam logic [31:0] ADDR_REF_CHECK = 32'h0038;
  localparam logic [31:0] REF_BASE = 32'h0001_0000;
  localparam logic [31:0] SUM_BASE = 32'h0002_0000;
  localparam logic [31:0] FIT_BASE = 32'h0003_0000;

  localparam logic [31:0] COMMAND_ARM = 32'h1;
  localparam logic [31:0] COMMAND_ABORT = 32'h2;

  localparam logic [31:0] STATUS_IDLE = 32'h0001;
  localparam logic [31:0] STATUS_ARMED = 32'h0002;
  localparam logic [31:0] STATUS_STREAMING = 32'h0004;
  localparam logic [31:0] STATUS_STREAM_FAULT = 32'h0100;
  localparam logic [31:0] STATUS_ARM_REFUSED = 32'h0200;
  localparam logic [31:0] STATUS_STICKY = 32'h7F00;

  localparam int ACCESS_DONE = 0;
  localparam int ACCESS_ABANDONED = 1;
  localparam int ACCESS_TIMEOUT = 2;

  // Ports
  logic clk_cal = 1'b0;
  logic clk_cfg = 1'b0;
  logic rst_cal_n = 1'b0;
  logic rst_cfg_n = 1'b0;
  logic fft_valid = 1'b0;
  logic [1:0] fft_chain = '0;
  logic [2:0] fft_symbol = '0;
  logic [11:0] fft_index = '0;
  logic [15:0] fft_i0 = '0;
  logic [15:0] fft_q0 = '0;
  logic [15:0] fft_i1 = '0;
  logic [15:0] fft_q1 = '0;
  wire est_valid;
  wire [63:0] est_data;
  logic cfg_req = 1'b0;
  logic cfg_write = 1'b0;
  logic [31:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  wire cfg_ack;
  wire [31:0] cfg_rdata;
  wire cfg_error;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  jiangxi_cal dut (
    .clk_cal(clk_cal),
    .clk_cfg(clk_cfg),
    .rst_cal_n(rst_cal_n),
    .rst_cfg_n(rst_cfg_n),
    .fft_valid(fft_valid),
    .fft_chain(fft_chain),
    .fft_symbol(fft_symbol),
    .fft_index(fft_index),
    .fft_i0(fft_i0),
    .fft_q0(fft_q0),
    .fft_i1(fft_i1),
    .fft_q1(fft_q1),
    .est_valid(est_valid),
    .est_data(est_data),
    .cfg_req(cfg_req),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .cfg_error(cfg_error),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run options
  string test_name = "";
  string cases_dir = "tests/cases";
  real cal_period = 0.8138;
  real cfg_phase = 1.3;
  int seed = 1;
  int watchdog_cycles = 400000;

  // Bookkeeping
  int errors = 0;
  int cycle = 0;
  int cfg_cycle = 0;
  logic stream_checks_on = 1'b0;
  logic cfg_checks_on = 1'b0;

  task automatic fail(input string message);
    errors = errors + 1;
    if (errors <= 60) $display("BENCH FAIL %s (%0.3f ns)", message, $realtime);
    if (errors >= 200) begin
      $display("BENCH FAIL stopped after %0d errors", errors);
      $finish;
    end
  endtask

  task automatic note(input string message);
    $display("[%0.1f ns] %s: %s", $realtime, test_name, message);
  endtask

  // Case files
  logic [31:0] settings [0:7];
  logic [71:0] ref_words [0:4095];
  logic [95:0] beats [0:65535];
  logic [63:0] est_expect [0:1023];
  logic [63:0] code_expect [0:127];
  logic [31:0] counts [0:3];
  logic [63:0] sum_expect [0:1023];
  logic [63:0] fit_expect [0:383];

  int case_pilots;
  int case_sb_first;
  int case_sb_width;
  int case_elem_base;
  int case_beats;
  int case_estimates;
  int case_codes;
  logic [31:0] case_sticky;

  function automatic string case_file(input string name, input string kind, input int burst);
    return $sformatf("%s/%s/%s_%0d.hex", cases_dir, name, kind, burst);
  endfunction

  task automatic require_file(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $display("BENCH FAIL case file %s is missing", path);
      $finish;
    end
    $fclose(handle);
  endtask

  task automatic load_case(input string name, input int burst);
    string paths [0:7];
    paths[0] = case_file(name, "settings", burst);
    paths[1] = case_file(name, "ref", burst);
    paths[2] = case_file(name, "beats", burst);
    paths[3] = case_file(name, "est", burst);
    paths[4] = case_file(name, "code", burst);
    paths[5] = case_file(name, "counts", burst);
    paths[6] = case_file(name, "sum", burst);
    paths[7] = case_file(name, "fit", burst);
    for (int k = 0; k < 8; k++) require_file(paths[k]);

    for (int k = 0; k < 8; k++) settings[k] = 'x;
    for (int k = 0; k < 4; k++) counts[k] = 'x;
    for (int k = 0; k < 65536; k++) beats[k] = 'x;
    for (int k = 0; k < 4096; k++) ref_words[k] = 'x;
    $readmemh(paths[0], settings);
    $readmemh(paths[1], ref_words);
    $readmemh(paths[2], beats);
    $readmemh(paths[3], est_expect);
    $readmemh(paths[4], code_expect);
    $readmemh(paths[5], counts);
    $readmemh(paths[6], sum_expect);
    $readmemh(paths[7], fit_expect);

    if ($isunknown(settings[7]) || $isunknown(counts[3]) || $isunknown(ref_words[4095])) begin
      $display("BENCH FAIL case %s burst %0d is incomplete", name, burst);
      $finish;
    end
    case_pilots = settings[0];
    case_sb_first = settings[1];
    case_sb_width = settings[2];
    case_elem_base = settings[3];
    case_beats = settings[7];
    case_estimates = counts[1];
    case_codes = counts[2];
    case_sticky = counts[3];
    if (case_beats != counts[0] || case_beats > 65536 || case_beats != 8192 * case_pilots
        || $isunknown(beats[case_beats - 1]) || case_estimates > 1024 || case_codes > 128) begin
      $display("BENCH FAIL case %s burst %0d has inconsistent counts", name, burst);
      $finish;
    end
  endtask

  // SECDED check bits of a reference word
  function automatic logic [6:0] check_bits(input logic [31:0] data);
    logic [5:0] hamming;
    int bit_index;
    hamming = '0;
    bit_index = 0;
    for (int position = 1; position <= 38; position++) begin
      if ((position & (position - 1)) != 0) begin
        for (int i = 0; i < 6; i++) begin
          if (((position >> i) & 1) == 1) hamming[i] = hamming[i] ^ data[bit_index];
        end
        bit_index = bit_index + 1;
      end
    end
    return {^{data, hamming}, hamming};
  endfunction

  // Record monitor
  logic compare_records = 1'b0;
  logic latency_checks = 1'b0;
  logic records_allowed = 1'b0;
  int est_seen = 0;
  int code_seen = 0;
  int est_limit = 0;
  int code_limit = 0;
  int last_code_cycle = 0;
  int cal_low_edges = 0;
  int fault_cycle = -1;
  int final_beat_cycle [0:3][0:7];
  logic first_estimate_seen [0:3][0:7];
  int latency_min = 1 << 30;
  int latency_max = -1;
  int latency_checked = 0;

  task automatic clear_record_tables();
    for (int c = 0; c < 4; c++) begin
      for (int s = 0; s < 8; s++) begin
        final_beat_cycle[c][s] = -1;
        first_estimate_seen[c][s] = 1'b0;
      end
    end
  endtask

  task automatic check_latency(input logic [63:0] record);
    int chain;
    int subband;
    int latency;
    chain = record[61:60];
    subband = record[54:52];
    if (first_estimate_seen[chain][subband]) return;
    first_estimate_seen[chain][subband] = 1'b1;
    if (final_beat_cycle[chain][subband] < 0) begin
      fail($sformatf("estimate of chain %0d subband %0d before its last beat", chain, subband));
      return;
    end
    latency = cycle - final_beat_cycle[chain][subband];
    latency_checked = latency_checked + 1;
    if (latency < latency_min) latency_min = latency;
    if (latency > latency_max) latency_max = latency;
    if (latency != LATENCY) fail($sformatf("latency of chain %0d subband %0d is %0d cycles, not %0d",
                                           chain, subband, latency, LATENCY));
  endtask

  always @(posedge clk_cal) begin
    cycle = cycle + 1;
    if (!rst_cal_n) cal_low_edges = cal_low_edges + 1;
    else cal_low_edges = 0;
    if (cal_low_edges >= CLEAR_GRACE) records_allowed = 1'b0;
    if (fault_cycle >= 0 && cycle >= fault_cycle + CLEAR_GRACE) begin
      records_allowed = 1'b0;
      fault_cycle = -1;
    end

    if (stream_checks_on) begin
      if (!est_valid && est_data != 64'd0) fail($sformatf("est_data %h while est_valid is low", est_data));
      if (est_valid) begin
        if (!records_allowed) begin
          fail($sformatf("record %h where none may leave", est_data));
        end else if (est_data[63:62] == 2'b01) begin
          if (compare_records) begin
            if (est_seen >= est_limit) fail($sformatf("estimate %h beyond the %0d expected", est_data, est_limit));
            else if (est_data !== est_expect[est_seen])
              fail($sformatf("estimate %0d is %h, model %h", est_seen, est_data, est_expect[est_seen]));
          end
          if (latency_checks) check_latency(est_data);
          est_seen = est_seen + 1;
        end else if (est_data[63:62] == 2'b10) begin
          if (compare_records) begin
            if (code_seen >= code_limit) fail($sformatf("code record %h beyond the %0d expected", est_data, code_limit));
            else if (est_data !== code_expect[code_seen])
              fail($sformatf("code record %0d is %h, model %h", code_seen, est_data, code_expect[code_seen]));
          end
          code_seen = code_seen + 1;
          last_code_cycle = cycle;
        end else begin
          fail($sformatf("record %h has a reserved type", est_data));
        end
      end
    end

    if (cycle > watchdog_cycles) begin
      $display("BENCH FAIL watchdog after %0d cycles of clk_cal", cycle);
      $finish;
    end
  end

  // Register port monitor
  logic previous_req = 1'b0;
  logic previous_ack = 1'b0;
  int acks_in_request = 0;
  logic request_open = 1'b0;
  int cfg_low_edges = 0;
  logic cfg_recovering = 1'b0;

  always @(posedge clk_cfg) begin
    cfg_cycle = cfg_cycle + 1;
    if (cfg_checks_on) begin
      if (!cfg_ack && (cfg_rdata != 32'd0 || cfg_error))
        fail($sformatf("cfg_rdata %h or cfg_error %b while cfg_ack is low", cfg_rdata, cfg_error));

      if (!rst_cfg_n) begin
        cfg_low_edges = cfg_low_edges + 1;
        cfg_recovering = 1'b1;
        request_open = 1'b0;
        if (cfg_low_edges >= CLEAR_GRACE && cfg_ack) fail("cfg_ack high in clk_cfg reset");
      end else if (cfg_recovering) begin
        cfg_low_edges = 0;
        if (cfg_req && !previous_req) begin
          cfg_recovering = 1'b0;
          request_open = 1'b1;
          acks_in_request = 0;
        end else if (cfg_ack) begin
          fail("cfg_ack high after clk_cfg reset with no request");
        end
      end else begin
        if (cfg_ack && !previous_ack) begin
          if (!previous_req) fail("cfg_ack rose without a request");
          acks_in_request = acks_in_request + 1;
          if (acks_in_request > 1) fail("second acknowledge for one request");
        end
        if (!cfg_ack && previous_ack && previous_req) fail("cfg_ack fell while cfg_req was high");
        if (cfg_req && !previous_req) begin
          if (request_open && acks_in_request != 1)
            fail($sformatf("request ended with %0d acknowledges", acks_in_request));
          if (cfg_ack) fail("request raised while cfg_ack was high");
          request_open = 1'b1;
          acks_in_request = 0;
        end
      end
    end
    previous_req = cfg_req;
    previous_ack = cfg_ack;
  end

  // Four-phase master
  int access_clk_cal_cycles = 0;
  int access_clk_cfg_cycles = 0;
  real last_ack_time = 0.0;
  logic last_access_acked = 1'b0;

  // The master runs as one process that callers post to, because every task that waits on time
  // is inlined by Verilator. Inlined at every access, it made a coroutine too large to compile.
  logic agent_write = 1'b0;
  logic [31:0] agent_address = '0;
  logic [31:0] agent_wdata = '0;
  logic [31:0] agent_rdata = '0;
  logic agent_error = 1'b0;
  int agent_outcome = 0;
  int agent_check = 0;
  logic [31:0] agent_expected = '0;
  string agent_label = "";
  int agent_posted = 0;
  int agent_finished = 0;

  task automatic master_transfer();
    logic write;
    logic [31:0] address;
    logic [31:0] wdata;
    int waited;
    int start_cycle;
    int start_cfg_cycle;
    write = agent_write;
    address = agent_address;
    wdata = agent_wdata;
    agent_rdata = '0;
    agent_error = 1'b0;
    agent_outcome = ACCESS_DONE;
    last_access_acked = 1'b0;
    @(negedge clk_cfg);
    while (!rst_cfg_n) @(negedge clk_cfg);
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = wdata;
    cfg_req = 1'b1;
    start_cycle = cycle;
    start_cfg_cycle = cfg_cycle;

    waited = 0;
    while (1) begin
      @(posedge clk_cfg);
      if (!rst_cfg_n) begin
        agent_outcome = ACCESS_ABANDONED;
        return;
      end
      if (cfg_ack) break;
      waited = waited + 1;
      if (waited > 2000) begin
        fail($sformatf("no acknowledge for %s of %h", write ? "write" : "read", address));
        cfg_req = 1'b0;
        agent_outcome = ACCESS_TIMEOUT;
        return;
      end
    end
    agent_rdata = cfg_rdata;
    agent_error = cfg_error;
    last_access_acked = 1'b1;
    last_ack_time = $realtime;
    access_clk_cal_cycles = cycle - start_cycle;
    access_clk_cfg_cycles = cfg_cycle - start_cfg_cycle;

    @(negedge clk_cfg);
    if (!rst_cfg_n) return;
    cfg_req = 1'b0;
    cfg_write = $urandom;
    cfg_addr = $urandom;
    cfg_wdata = $urandom;

    waited = 0;
    while (1) begin
      @(posedge clk_cfg);
      if (!rst_cfg_n || !cfg_ack) return;
      waited = waited + 1;
      if (waited > 2000) begin
        fail($sformatf("cfg_ack stuck high after access to %h", address));
        agent_outcome = ACCESS_TIMEOUT;
        return;
      end
    end
  endtask

  localparam int CHECK_NONE = 0;
  localparam int CHECK_OK = 1;
  localparam int CHECK_ERROR = 2;
  localparam int CHECK_DATA = 3;

  task automatic check_response();
    string access;
    access = $sformatf("read of %h", agent_address);
    if (agent_write) access = $sformatf("write of %h to %h", agent_wdata, agent_address);
    if (agent_label != "") access = {access, ", ", agent_label};
    if (agent_outcome != ACCESS_DONE || agent_check == CHECK_NONE) return;
    if (agent_write && agent_rdata != 32'd0) fail($sformatf("%s returned read data %h", access, agent_rdata));
    case (agent_check)
      CHECK_OK: if (agent_error) fail($sformatf("%s gave cfg_error", access));
      CHECK_ERROR: if (!agent_error || agent_rdata != 32'd0)
        fail($sformatf("%s gave data %h and cfg_error %b, expected an error", access, agent_rdata, agent_error));
      default: if (agent_error || agent_rdata !== agent_expected)
        fail($sformatf("%s gave %h and cfg_error %b, expected %h", access, agent_rdata, agent_error, agent_expected));
    endcase
  endtask

  initial begin
    forever begin
      wait (agent_posted != agent_finished);
      master_transfer();
      check_response();
      agent_finished = agent_finished + 1;
    end
  end

  task automatic post_access(input logic write, input logic [31:0] address, input logic [31:0] wdata,
                             input int check, input logic [31:0] expected, input string label);
    agent_write = write;
    agent_address = address;
    agent_wdata = wdata;
    agent_check = check;
    agent_expected = expected;
    agent_label = label;
    agent_posted = agent_posted + 1;
    wait (agent_finished == agent_posted);
  endtask

  task automatic cfg_access(input logic write, input logic [31:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error, output int outcome);
    post_access(write, address, wdata, CHECK_NONE, '0, "");
    rdata = agent_rdata;
    error = agent_error;
    outcome = agent_outcome;
  endtask

  task automatic write_expect(input logic [31:0] address, input logic [31:0] data, input logic expect_error);
    post_access(1'b1, address, data, expect_error ? CHECK_ERROR : CHECK_OK, '0, "");
  endtask

  task automatic write_register(input logic [31:0] address, input logic [31:0] data);
    post_access(1'b1, address, data, CHECK_OK, '0, "");
  endtask

  task automatic read_register(input logic [31:0] address, output logic [31:0] data);
    post_access(1'b0, address, '0, CHECK_OK, '0, "");
    data = agent_rdata;
  endtask

  task automatic read_expect(input logic [31:0] address, input logic [31:0] expected, input string label);
    post_access(1'b0, address, '0, CHECK_DATA, expected, label);
  endtask

  task automatic read_refused(input logic [31:0] address);
    post_access(1'b0, address, '0, CHECK_ERROR, '0, "");
  endtask

  task automatic read_status_expect(input logic [31:0] expected, input logic [31:0] allowed, input string label);
    logic [31:0] data;
    read_register(ADDR_STATUS, data);
    if ((data & ~allowed) !== expected) fail($sformatf("%s: STATUS %h, expected %h with %h allowed", label, data, expected, allowed));
  endtask

  task automatic clear_sticky();
    write_register(ADDR_STATUS, STATUS_STICKY);
  endtask

  // Settings and reference table
  logic [31:0] flip_data_now = '0;
  logic [6:0] flip_check_now = '0;

  task automatic program_case_settings();
    write_register(ADDR_PILOTS, settings[0]);
    write_register(ADDR_SB_FIRST, settings[1]);
    write_register(ADDR_SB_WIDTH, settings[2]);
    write_register(ADDR_ELEM_BASE, settings[3]);
    write_register(ADDR_STEP_LIMIT, settings[4]);
    write_register(ADDR_WEIGHT_SHIFT, settings[5]);
    write_register(ADDR_DELAY_SCALE, settings[6]);
  endtask

  task automatic set_flips(input logic [31:0] flip_data, input logic [6:0] flip_check);
    if (flip_data != flip_data_now) write_register(ADDR_FLIP_DATA, flip_data);
    if (flip_check != flip_check_now) write_register(ADDR_FLIP_CHECK, {25'd0, flip_check});
    flip_data_now = flip_data;
    flip_check_now = flip_check;
  endtask

  function automatic logic in_subbands(input int subcarrier);
    return subcarrier >= case_sb_first && subcarrier < case_sb_first + 8 * case_sb_width;
  endfunction

  // Only words that a burst reads, or that carry an injected error, are written. The rest keep
  // whatever the macro holds, which must never reach a record or STATUS.
  task automatic load_reference();
    int written;
    written = 0;
    for (int k = 0; k < 4096; k++) begin
      if (in_subbands(k) || ref_words[k][71:32] != 40'd0) begin
        set_flips(ref_words[k][63:32], ref_words[k][70:64]);
        write_register(REF_BASE + 4 * k, ref_words[k][31:0]);
        written = written + 1;
      end
    end
    set_flips('0, '0);
    note($sformatf("reference table loaded, %0d words", written));
  endtask

  // Stream driver
  int burst_first_beat_cycle = -1;
  int burst_last_beat_cycle = -1;
  int symbol_start_cycle = 0;
  int symbol_cycles = 0;
  int symbol_beats = 0;
  int burst_pilots = 1;
  int burst_sb_first = 0;
  int burst_sb_width = 512;

  task automatic idle_cycle();
    @(negedge clk_cal);
    fft_valid = 1'b0;
    fft_chain = $urandom;
    fft_symbol = $urandom;
    fft_index = $urandom;
    {fft_i0, fft_q0} = $urandom;
    {fft_i1, fft_q1} = $urandom;
  endtask

  task automatic idle_cycles(input int count);
    for (int k = 0; k < count; k++) idle_cycle();
  endtask

  // Waits that leave the stream to its own thread
  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk_cal);
  endtask

  task automatic drive_beat(input int chain, input int symbol, input int index, input logic [63:0] samples);
    int beat_cycle;
    chain = chain & 3;
    symbol = symbol & 7;
    index = index & 12'hFFF;
    @(negedge clk_cal);
    fft_valid = 1'b1;
    fft_chain = chain;
    fft_symbol = symbol;
    fft_index = index;
    {fft_i0, fft_q0, fft_i1, fft_q1} = samples;
    beat_cycle = cycle + 1;

    if (burst_first_beat_cycle < 0 && chain == 0 && symbol == 0 && index == 0) burst_first_beat_cycle = beat_cycle;
    if (index == 0) symbol_start_cycle = beat_cycle;
    if (index == 4094) begin
      symbol_cycles = symbol_cycles + beat_cycle - symbol_start_cycle + 1;
      symbol_beats = symbol_beats + 2048;
    end
    if (symbol == burst_pilots - 1) begin
      for (int s = 0; s < 8; s++) begin
        if (index == burst_sb_first + (s + 1) * burst_sb_width - 2 && final_beat_cycle[chain][s] < 0)
          final_beat_cycle[chain][s] = beat_cycle;
      end
      if (chain == 3 && index == 4094 && burst_last_beat_cycle < 0) burst_last_beat_cycle = beat_cycle;
    end
  endtask

  task automatic drive_faulty_beat(input int chain, input int symbol, input int index, input logic [63:0] samples);
    drive_beat(chain, symbol, index, samples);
    fault_cycle = cycle + 1;
  endtask

  task automatic drive_case_beat(input int number);
    logic [95:0] beat;
    beat = beats[number];
    idle_cycles(beat[95:84]);
    drive_beat(beat[83:80], beat[79:76], beat[75:64], beat[63:0]);
  endtask

  // Case beats go through one process for the same reason as the register master.
  int stream_first = 0;
  int stream_last = -1;
  int stream_posted = 0;
  int stream_finished = 0;

  initial begin
    forever begin
      wait (stream_posted != stream_finished);
      for (int n = stream_first; n <= stream_last; n++) drive_case_beat(n);
      idle_cycle();
      stream_finished = stream_finished + 1;
    end
  end

  task automatic drive_case_beats(input int first, input int last);
    stream_first = first;
    stream_last = last;
    stream_posted = stream_posted + 1;
    wait (stream_finished == stream_posted);
  endtask

  // Bursts
  int bursts_done = 0;
  int worst_code_cycles = 0;

  task automatic expect_records(input int estimates, input int codes);
    est_seen = 0;
    code_seen = 0;
    est_limit = estimates;
    code_limit = codes;
    last_code_cycle = 0;
    clear_record_tables();
  endtask

  task automatic arm_burst(input int pilots, input int sb_first, input int sb_width);
    logic [31:0] status;
    burst_pilots = pilots;
    burst_sb_first = sb_first;
    burst_sb_width = sb_width;
    burst_first_beat_cycle = -1;
    burst_last_beat_cycle = -1;
    fault_cycle = -1;
    expect_records(case_estimates, case_codes);
    compare_records = 1'b1;
    latency_checks = 1'b1;
    records_allowed = 1'b1;
    write_register(ADDR_COMMAND, COMMAND_ARM);
    read_register(ADDR_STATUS, status);
    if (status[2:0] != 3'b010) fail($sformatf("STATUS %h after ARM, expected armed", status));
  endtask

  task automatic arm_case();
    arm_burst(case_pilots, case_sb_first, case_sb_width);
  endtask

  task automatic wait_idle(output logic [31:0] status);
    int polls;
    polls = 0;
    read_register(ADDR_STATUS, status);
    while (!status[0] && polls < 400) begin
      wait_cycles(32);
      read_register(ADDR_STATUS, status);
      polls = polls + 1;
    end
    if (!status[0]) fail($sformatf("engine not idle, STATUS %h", status));
  endtask

  task automatic abort_now();
    write_register(ADDR_COMMAND, COMMAND_ABORT);
    records_allowed = 1'b0;
  endtask

  task automatic finish_burst(input string label);
    logic [31:0] status;
    int code_cycles;
    wait_idle(status);
    records_allowed = 1'b0;
    if (est_seen != case_estimates || code_seen != case_codes)
      fail($sformatf("%s: %0d estimates and %0d code records, expected %0d and %0d",
                     label, est_seen, code_seen, case_estimates, case_codes));
    if ((status & STATUS_STICKY) != case_sticky || status[2:0] != 3'b001)
      fail($sformatf("%s: STATUS %h, expected idle with sticky bits %h", label, status, case_sticky));
    code_cycles = last_code_cycle - burst_last_beat_cycle;
    if (burst_last_beat_cycle < 0 || code_cycles > CODE_WINDOW)
      fail($sformatf("%s: last code record %0d cycles after the last beat", label, code_cycles));
    if (code_cycles > worst_code_cycles) worst_code_cycles = code_cycles;
    bursts_done = bursts_done + 1;
    read_expect(ADDR_BURSTS, bursts_done & 16'hFFFF, "BURSTS");
    clear_sticky();
    read_expect(ADDR_STATUS, STATUS_IDLE, "STATUS after clearing");
    note($sformatf("%s: %0d estimates and %0d code records match, last code record %0d cycles after the last beat",
                   label, est_seen, code_seen, code_cycles));
  endtask

  task automatic run_case_burst(input string label);
    program_case_settings();
    arm_case();
    drive_case_beats(0, case_beats - 1);
    finish_burst(label);
  endtask

  // Memory windows
  task automatic read_window_word(input logic [31:0] address, output logic [63:0] word);
    logic [31:0] low;
    logic [31:0] high;
    read_register(address, low);
    read_register(address + 4, high);
    word = {high, low};
  endtask

  // Rows of elements that the burst does not serve are zero in the case files.
  function automatic logic served(input int element);
    return ((element - case_elem_base) & 31) < CONTEXTS;
  endfunction

  task automatic check_memories(input int samples);
    logic [63:0] word;
    int row;
    int compared;
    compared = 0;
    for (int k = 0; k < samples; k++) begin
      row = $urandom_range(1023, 0);
      if (served(row % 32)) begin
        read_window_word(SUM_BASE + 8 * row, word);
        if (word !== sum_expect[row]) fail($sformatf("SUM row %0d is %h, model %h", row, word, sum_expect[row]));
        compared = compared + 1;
      end
      row = $urandom_range(383, 0);
      if (served(row % 32)) begin
        read_window_word(FIT_BASE + 8 * row, word);
        if (word !== fit_expect[row]) fail($sformatf("FIT row %0d is %h, model %h", row, word, fit_expect[row]));
        compared = compared + 1;
      end
    end
    note($sformatf("%0d sum and fit words read through the windows", compared));
  endtask

  // Resets
  // A master in reset leaves its bus at any value. The bench drives this write there, which
  // must never take the place of the request in flight.
  localparam logic [31:0] STEP_LIMIT_MARK = 32'h0000_1357;

  task automatic pulse_cal_reset(input int length);
    @(negedge clk_cal);
    rst_cal_n = 1'b0;
    repeat (length) @(negedge clk_cal);
    rst_cal_n = 1'b1;
  endtask

  // The master belongs to the clk_cfg domain, so its request falls with the reset.
  task automatic pulse_cfg_reset(input int length);
    @(negedge clk_cfg);
    rst_cfg_n = 1'b0;
    cfg_req = 1'b0;
    repeat (length) @(negedge clk_cfg);
    rst_cfg_n = 1'b1;
  endtask

  task automatic expect_reset_registers(input string label);
    read_expect(ADDR_STATUS, STATUS_IDLE, {label, " STATUS"});
    read_expect(ADDR_BURSTS, 32'd0, {label, " BURSTS"});
    read_expect(ADDR_PILOTS, 32'd1, {label, " PILOTS"});
    read_expect(ADDR_SB_FIRST, 32'd0, {label, " SB_FIRST"});
    read_expect(ADDR_SB_WIDTH, 32'd512, {label, " SB_WIDTH"});
    read_expect(ADDR_ELEM_BASE, 32'd0, {label, " ELEM_BASE"});
    read_expect(ADDR_STEP_LIMIT, 32'h2000, {label, " STEP_LIMIT"});
    read_expect(ADDR_WEIGHT_SHIFT, 32'd8, {label, " WEIGHT_SHIFT"});
    read_expect(ADDR_DELAY_SCALE, 32'h1000, {label, " DELAY_SCALE"});
    read_expect(ADDR_FLIP_DATA, 32'd0, {label, " FLIP_DATA"});
    read_expect(ADDR_FLIP_CHECK, 32'd0, {label, " FLIP_CHECK"});
    bursts_done = 0;
    flip_data_now = '0;
    flip_check_now = '0;
  endtask

  // workload: sustained stream, figures for the goals and for power
  task automatic test_workload();
    real load;
    real rate;
    load_case("workload", 0);
    load_reference();
    program_case_settings();
    arm_case();
    symbol_cycles = 0;
    symbol_beats = 0;
    $display("FIGURE stream_start_ns %0.1f", $realtime);
    drive_case_beats(0, case_beats - 1);
    $display("FIGURE stream_end_ns %0.1f", $realtime);
    finish_burst("workload");
    check_memories(48);

    rate = 2.0 * symbol_beats / symbol_cycles;
    load = 100.0 * case_beats / (burst_last_beat_cycle - burst_first_beat_cycle + 1);
    if (rate < 2.0) fail($sformatf("%0.3f subcarriers per cycle inside a symbol", rate));
    if (load < 80.0) fail($sformatf("workload load is %0.2f%%, below 80%%", load));
    if (latency_checked != 32 || latency_min != latency_max)
      fail($sformatf("latency measured on %0d subbands, %0d to %0d cycles", latency_checked, latency_min, latency_max));
    $display("FIGURE subcarriers_per_cycle %0.3f", rate);
    $display("FIGURE load_pct %0.2f", load);
    $display("FIGURE latency_cycles %0d", latency_max);
    $display("FIGURE code_cycles %0d", worst_code_cycles);
  endtask

  // bursts: two bursts with the table reloaded between them
  task automatic test_bursts();
    for (int burst = 0; burst < 2; burst++) begin
      load_case("bursts", burst);
      load_reference();
      latency_checked = 0;
      latency_min = 1 << 30;
      latency_max = -1;
      run_case_burst($sformatf("burst %0d at P = %0d", burst, case_pilots));
      if (latency_checked != 32 || latency_min != LATENCY || latency_max != LATENCY)
        fail($sformatf("burst %0d: latency on %0d subbands, %0d to %0d cycles",
                       burst, latency_checked, latency_min, latency_max));
      check_memories(40);
    end
  endtask

  // stress: errors, saturation, zero magnitude and determinant, steps, clamps
  task automatic test_stress();
    load_case("stress", 0);
    load_reference();
    run_case_burst("stress");
    check_memories(40);
  endtask

  // Late-band burst: the short case's beats with subband 7 ending at the burst's last beat, so
  // the last chain's fit runs after it. No model result exists for these settings, so only the
  // record counts, the latency and the code window are checked.
  localparam int LATE_SB_FIRST = 2560;
  localparam int LATE_SB_WIDTH = 192;

  task automatic arm_late_band();
    write_register(ADDR_PILOTS, 32'd1);
    write_register(ADDR_SB_FIRST, LATE_SB_FIRST);
    write_register(ADDR_SB_WIDTH, LATE_SB_WIDTH);
    write_register(ADDR_ELEM_BASE, 32'd0);
    arm_burst(1, LATE_SB_FIRST, LATE_SB_WIDTH);
    compare_records = 1'b0;
  endtask

  task automatic finish_late_band(input string label);
    logic [31:0] status;
    int code_cycles;
    wait_idle(status);
    records_allowed = 1'b0;
    code_cycles = last_code_cycle - burst_last_beat_cycle;
    if (est_seen != 1024 || code_seen != 128)
      fail($sformatf("%s: %0d estimates and %0d code records, expected 1024 and 128", label, est_seen, code_seen));
    if (code_cycles > CODE_WINDOW) fail($sformatf("%s: last code record %0d cycles after the last beat", label, code_cycles));
    if (status[8] || status[2:0] != 3'b001) fail($sformatf("%s: STATUS %h", label, status));
    bursts_done = bursts_done + 1;
    read_expect(ADDR_BURSTS, bursts_done & 16'hFFFF, {label, " BURSTS"});
    clear_sticky();
    note($sformatf("%s: %0d estimates and %0d code records, last code record %0d cycles after the last beat",
                   label, est_seen, code_seen, code_cycles));
  endtask

  // registers: map, access rules, arm rules
  task automatic expect_refused_arm(input logic [2:0] state, input string label);
    logic [31:0] status;
    write_expect(ADDR_COMMAND, COMMAND_ARM, 1'b1);
    read_register(ADDR_STATUS, status);
    if (!status[9] || status[2:0] != state) fail($sformatf("%s: STATUS %h after a refused arm", label, status));
    write_register(ADDR_STATUS, STATUS_ARM_REFUSED);
  endtask

  task automatic try_illegal_settings(input int pilots, input int sb_first, input int sb_width, input int elem_base,
                                      input string label);
    logic [31:0] status;
    write_register(ADDR_PILOTS, pilots);
    write_register(ADDR_SB_FIRST, sb_first);
    write_register(ADDR_SB_WIDTH, sb_width);
    write_register(ADDR_ELEM_BASE, elem_base);
    write_expect(ADDR_COMMAND, COMMAND_ARM, 1'b1);
    read_register(ADDR_STATUS, status);
    if (status != (STATUS_IDLE | STATUS_ARM_REFUSED)) fail($sformatf("%s: STATUS %h after the arm", label, status));
    read_expect(ADDR_PILOTS, pilots, {label, ": PILOTS kept"});
    read_expect(ADDR_SB_WIDTH, sb_width, {label, ": SB_WIDTH kept"});
    read_expect(ADDR_BURSTS, 32'd0, {label, ": BURSTS kept"});
    write_register(ADDR_STATUS, STATUS_ARM_REFUSED);
  endtask

  task automatic try_legal_settings(input int pilots, input int sb_first, input int sb_width, input int elem_base,
                                    input string label);
    write_register(ADDR_PILOTS, pilots);
    write_register(ADDR_SB_FIRST, sb_first);
    write_register(ADDR_SB_WIDTH, sb_width);
    write_register(ADDR_ELEM_BASE, elem_base);
    write_expect(ADDR_COMMAND, COMMAND_ARM, 1'b0);
    read_expect(ADDR_STATUS, STATUS_ARMED, {label, ": armed"});
    write_register(ADDR_COMMAND, COMMAND_ABORT);
    read_expect(ADDR_STATUS, STATUS_IDLE, {label, ": aborted"});
  endtask

  task automatic check_windows_closed();
    write_expect(REF_BASE + 4 * 20, 32'h1234_5678, 1'b1);
    read_refused(REF_BASE + 4 * 20);
    read_refused(SUM_BASE + 8 * 33);
    read_refused(FIT_BASE + 8 * 300 + 4);
  endtask

  task automatic test_registers();
    logic [31:0] addresses [0:8];
    logic [31:0] masks [0:8];
    logic [31:0] resets [0:8];
    logic [31:0] patterns [0:4];
    logic [31:0] data;
    logic [31:0] word;
    logic [6:0] flips;

    // reset values
    read_expect(ADDR_ID, ID_VALUE, "ID");
    read_expect(ADDR_COMMAND, 32'd0, "COMMAND read");
    read_expect(ADDR_REF_CHECK, 32'd0, "REF_CHECK reset");
    expect_reset_registers("reset");

    // every RW register
    addresses = '{ADDR_PILOTS, ADDR_SB_FIRST, ADDR_SB_WIDTH, ADDR_ELEM_BASE, ADDR_STEP_LIMIT,
                  ADDR_WEIGHT_SHIFT, ADDR_DELAY_SCALE, ADDR_FLIP_DATA, ADDR_FLIP_CHECK};
    masks = '{32'hF, 32'hFFF, 32'h3FF, 32'h1F, 32'hFFFF, 32'hF, 32'hFFFF, 32'hFFFF_FFFF, 32'h7F};
    resets = '{32'd1, 32'd0, 32'd512, 32'd0, 32'h2000, 32'd8, 32'h1000, 32'd0, 32'd0};
    patterns = '{32'hFFFF_FFFF, 32'h5A5A_5A5A, 32'hA5A5_A5A5, $urandom, 32'd0};
    for (int p = 0; p < 5; p++) begin
      for (int r = 0; r < 9; r++) write_register(addresses[r], patterns[p] ^ (r * 32'h0101_0101));
      for (int r = 0; r < 9; r++)
        read_expect(addresses[r], (patterns[p] ^ (r * 32'h0101_0101)) & masks[r], $sformatf("register %h", addresses[r]));
    end
    for (int r = 0; r < 9; r++) write_register(addresses[r], resets[r]);

    // read-only registers and windows
    write_expect(ADDR_ID, 32'h0, 1'b1);
    write_expect(ADDR_BURSTS, 32'hFFFF, 1'b1);
    write_expect(ADDR_REF_CHECK, 32'h7F, 1'b1);
    write_expect(SUM_BASE + 8 * 5, 32'h1, 1'b1);
    write_expect(FIT_BASE + 8 * 70 + 4, 32'h1, 1'b1);
    read_expect(ADDR_ID, ID_VALUE, "ID after write");
    read_expect(ADDR_BURSTS, 32'd0, "BURSTS after write");
    read_expect(ADDR_REF_CHECK, 32'd0, "REF_CHECK after write");
    read_register(SUM_BASE + 8 * 5, data);
    read_register(FIT_BASE + 8 * 70 + 4, data);

    // STATUS writes touch only the sticky bits
    write_register(ADDR_STATUS, 32'hFFFF_FFFF);
    read_expect(ADDR_STATUS, STATUS_IDLE, "STATUS after writing ones");

    // unaligned and unmapped addresses
    write_register(ADDR_PILOTS, 32'd3);
    write_register(REF_BASE, 32'hCAFE_0001);
    read_refused(32'h0000_0001);
    read_refused(32'h0000_0002);
    read_refused(32'h0000_0013);
    read_refused(32'h0001_0006);
    read_refused(32'h0000_002C);
    read_refused(32'h0000_003C);
    read_refused(32'h0000_0040);
    read_refused(32'h0000_FFFC);
    read_refused(32'h0001_4000);
    read_refused(32'h0002_2000);
    read_refused(32'h0003_0C00);
    read_refused(32'h0004_0000);
    read_refused(32'h8000_0010);
    read_refused(32'hFFFF_FFFC);
    write_expect(32'h0000_0011, 32'd5, 1'b1);
    write_expect(32'h0001_0001, 32'h0, 1'b1);
    write_expect(32'h0000_002C, 32'd5, 1'b1);
    write_expect(32'h8000_0010, 32'd5, 1'b1);
    write_expect(32'h0004_0010, 32'd5, 1'b1);
    write_expect(32'h0001_4000, 32'd5, 1'b1);
    read_expect(ADDR_PILOTS, 32'd3, "PILOTS after refused writes");
    read_expect(REF_BASE, 32'hCAFE_0001, "REF[0] after refused writes");
    read_expect(ADDR_STATUS, STATUS_IDLE, "STATUS after refused accesses");

    // reference writes with error injection, read back raw
    for (int k = 0; k < 6; k++) begin
      word = $urandom;
      data = (k < 4) ? (32'h1 << $urandom_range(31, 0)) | (k == 3 ? 32'h8000_0001 : 32'd0) : 32'd0;
      flips = (k == 0 || k == 4) ? 7'h40 >> $urandom_range(6, 0) : 7'd0;
      if (k == 5) flips = 7'h41;
      write_register(ADDR_FLIP_DATA, data);
      write_register(ADDR_FLIP_CHECK, {25'd0, flips});
      write_register(REF_BASE + 4 * (100 + k), word);
      write_register(REF_BASE + 4 * (200 + k), ~word);
      read_expect(REF_BASE + 4 * (100 + k), word ^ data, "REF with flips");
      read_expect(ADDR_REF_CHECK, {25'd0, check_bits(word) ^ flips}, "REF_CHECK with flips");
      read_expect(REF_BASE + 4 * (200 + k), ~word ^ data, "second REF with the same flips");
      read_expect(ADDR_REF_CHECK, {25'd0, check_bits(~word) ^ flips}, "second REF_CHECK");
      read_expect(ADDR_FLIP_DATA, data, "FLIP_DATA kept");
      read_expect(ADDR_FLIP_CHECK, {25'd0, flips}, "FLIP_CHECK kept");
    end
    write_register(ADDR_FLIP_DATA, 32'd0);
    write_register(ADDR_FLIP_CHECK, 32'd0);

    // back-to-back reference accesses alternating between the two lanes
    for (int k = 0; k < 8; k++) write_register(REF_BASE + 4 * (300 + k), 32'h3000_0000 + 32'h0101 * k);
    for (int k = 0; k < 8; k++) read_expect(REF_BASE + 4 * (300 + (k ^ 5)), 32'h3000_0000 + 32'h0101 * (k ^ 5), "REF lanes");
    for (int k = 0; k < 8; k++) begin
      read_expect(REF_BASE + 4 * (300 + k), 32'h3000_0000 + 32'h0101 * k, "REF lanes");
      read_expect(ADDR_REF_CHECK, {25'd0, check_bits(32'h3000_0000 + 32'h0101 * k)}, "REF_CHECK lanes");
    end

    // arm refused for each illegal setting
    try_illegal_settings(1, 464, 480, 0, "SB_FIRST 464 SB_WIDTH 480");
    try_illegal_settings(1, 0, 208, 0, "SB_WIDTH 208");
    try_illegal_settings(1, 0, 160, 0, "SB_WIDTH 160");
    try_illegal_settings(1, 0, 544, 0, "SB_WIDTH 544");
    try_illegal_settings(1, 2562, 192, 0, "SB_FIRST 2562 SB_WIDTH 192");
    try_illegal_settings(1, 1, 192, 0, "SB_FIRST 1");
    try_illegal_settings(1, 0, 192, 3, "ELEM_BASE 3");
    try_illegal_settings(0, 0, 192, 0, "P 0");
    try_illegal_settings(9, 0, 192, 0, "P 9");
    try_legal_settings(8, 0, 512, 30, "SB_FIRST 0 SB_WIDTH 512");
    try_legal_settings(1, 2560, 192, 2, "SB_FIRST 2560 SB_WIDTH 192");

    // sticky bits clear only where a one is written
    write_register(ADDR_PILOTS, 32'd0);
    write_expect(ADDR_COMMAND, COMMAND_ARM, 1'b1);
    write_register(ADDR_STATUS, STATUS_STREAM_FAULT);
    read_expect(ADDR_STATUS, STATUS_IDLE | STATUS_ARM_REFUSED, "STATUS after clearing another bit");
    write_register(ADDR_STATUS, 32'd0);
    read_expect(ADDR_STATUS, STATUS_IDLE | STATUS_ARM_REFUSED, "STATUS after writing zero");
    write_register(ADDR_STATUS, STATUS_ARM_REFUSED);
    read_expect(ADDR_STATUS, STATUS_IDLE, "STATUS after W1C");

    // ARM and ABORT together act as an abort
    write_expect(ADDR_COMMAND, COMMAND_ARM | COMMAND_ABORT, 1'b0);
    read_expect(ADDR_STATUS, STATUS_IDLE, "ARM+ABORT from idle with illegal settings");
    write_register(ADDR_PILOTS, 32'd1);
    write_expect(ADDR_COMMAND, COMMAND_ARM | COMMAND_ABORT, 1'b0);
    read_expect(ADDR_STATUS, STATUS_IDLE, "ARM+ABORT from idle");
    write_register(ADDR_COMMAND, COMMAND_ABORT);
    read_expect(ADDR_STATUS, STATUS_IDLE, "ABORT from idle");

    // busy engine: armed, streaming
    load_case("short", 0);
    load_reference();
    write_register(REF_BASE + 4 * 20, 32'h0BAD_F00D);
    program_case_settings();
    arm_case();
    expect_refused_arm(3'b010, "armed");
    check_windows_closed();
    read_expect(ADDR_STATUS, STATUS_ARMED, "still armed after refused accesses");
    write_expect(ADDR_COMMAND, COMMAND_ARM | COMMAND_ABORT, 1'b0);
    records_allowed = 1'b0;
    read_expect(ADDR_STATUS, STATUS_IDLE, "ARM+ABORT while armed");

    arm_case();
    compare_records = 1'b0;
    drive_case_beats(0, 300);
    // subbands that have ended by now may already have set the step bit
    read_status_expect(STATUS_STREAMING, 32'h1000, "streaming");
    expect_refused_arm(3'b100, "streaming");
    check_windows_closed();
    read_status_expect(STATUS_STREAMING, 32'h1000, "still streaming after refused accesses");
    abort_now();
    read_expect(ADDR_STATUS, STATUS_IDLE | (STATUS_STICKY & 32'h1000), "ABORT while streaming");
    clear_sticky();
    read_expect(REF_BASE + 4 * 20, 32'h0BAD_F00D, "REF[20] after refused window writes");

    // busy engine: the last chain's estimates and fit after the last beat
    arm_late_band();
    fork
      drive_case_beats(0, case_beats - 1);
      begin
        wait (est_seen >= 1020);
        write_expect(ADDR_COMMAND, COMMAND_ARM, 1'b1);
        if (code_seen >= 128) fail("ARM while fitting was acknowledged after the last code record");
      end
    join
    read_register(ADDR_STATUS, data);
    if (!data[9] || data[1] || data[2]) fail($sformatf("STATUS %h after ARM during the fit", data));
    finish_late_band("burst with an ARM during its fit");
  endtask

  // faults: stream faults, extra beats, abort
  task automatic expect_fault_and_recover(input string label);
    logic [31:0] status;
    wait_idle(status);
    records_allowed = 1'b0;
    if (status[8] !== 1'b1 || status[2:0] != 3'b001) fail($sformatf("%s: STATUS %h, expected idle with stream_fault", label, status));
    read_expect(ADDR_BURSTS, bursts_done, {label, ": BURSTS"});
    clear_sticky();
    note($sformatf("%s: faulted after %0d estimates and %0d code records", label, est_seen, code_seen));
    program_case_settings();
    arm_case();
    drive_case_beats(0, case_beats - 1);
    finish_burst({"good burst after ", label});
  endtask

  task automatic test_faults();
    logic [31:0] status;
    load_case("short", 0);
    load_reference();

    // chain 1's symbol 0 lost at P = 2
    program_case_settings();
    write_register(ADDR_PILOTS, 32'd2);
    arm_burst(2, case_sb_first, case_sb_width);
    expect_records(0, 0);
    drive_case_beats(0, 2047);
    drive_faulty_beat(2, 0, 0, beats[4096][63:0]);
    drive_case_beats(4097, 6143);
    expect_fault_and_recover("chain 1 symbol 0 dropped at P = 2");

    // chain 3's final symbol lost, the next burst faults on its first beat
    arm_case();
    drive_case_beats(0, 6143);
    drive_faulty_beat(0, 0, 0, beats[0][63:0]);
    drive_case_beats(1, 600);
    expect_fault_and_recover("chain 3 final symbol dropped");

    // repeated symbol
    arm_case();
    drive_case_beats(0, 2047);
    drive_faulty_beat(0, 0, 0, beats[0][63:0]);
    drive_case_beats(1, 300);
    expect_fault_and_recover("chain 0 symbol repeated");

    // odd index
    arm_case();
    drive_case_beats(0, 149);
    drive_faulty_beat(0, 0, 301, beats[150][63:0]);
    drive_case_beats(151, 400);
    expect_fault_and_recover("odd index");

    // another chain inside a symbol, two cycles after subband 0 of chain 2 ends
    arm_case();
    drive_case_beats(0, 4096 + 96);
    drive_faulty_beat(3, 0, 2 * 97, beats[4096 + 97][63:0]);
    drive_case_beats(4096 + 98, 4096 + 400);
    expect_fault_and_recover("another chain inside a symbol");

    // index skipped right after subband 2 of chain 1
    arm_case();
    drive_case_beats(0, 2048 + 287);
    drive_faulty_beat(1, 0, 578, beats[2048 + 289][63:0]);
    drive_case_beats(2048 + 290, 2048 + 500);
    expect_fault_and_recover("index skipped");

    // index going back
    arm_case();
    drive_case_beats(0, 6144 + 40);
    drive_faulty_beat(3, 0, 2 * 39, beats[6144 + 39][63:0]);
    drive_case_beats(6144 + 42, 6144 + 200);
    expect_fault_and_recover("index going back");

    // beats after the burst's last beat, while its estimates and fit run
    arm_late_band();
    drive_case_beats(0, case_beats - 1);
    drive_beat(0, 0, 0, beats[0][63:0]);
    for (int n = 0; n < 400; n++) begin
      if (n % 7 == 3) idle_cycle();
      else drive_beat($urandom, $urandom, (n < 200) ? 2 * n + 1 : $urandom, {$urandom, $urandom});
    end
    idle_cycle();
    finish_late_band("extra beats after the burst");

    // ABORT in mid-burst while estimates and codes leave
    program_case_settings();
    arm_case();
    fork
      drive_case_beats(0, 5000);
      begin
        wait_cycles(2048 + 300);
        abort_now();
      end
    join
    wait_idle(status);
    if (status[8] || status[2:0] != 3'b001) fail($sformatf("STATUS %h after ABORT", status));
    read_expect(ADDR_BURSTS, bursts_done, "BURSTS after ABORT");
    clear_sticky();
    note($sformatf("aborted after %0d estimates and %0d code records", est_seen, code_seen));
    arm_case();
    drive_case_beats(0, case_beats - 1);
    finish_burst("good burst after ABORT");
  endtask

  // reset_cal: clk_cal reset alone
  int sweep_offset = 0;
  logic acked_early = 1'b0;

  real cal_rise_time = 0.0;
  real cal_rise_period = 0.0;

  always @(posedge clk_cal) begin
    cal_rise_period = $realtime - cal_rise_time;
    cal_rise_time = $realtime;
  end

  // The clocks drift against each other, so a reset counted in clk_cal cycles from the request
  // would now and then skip the cycle that matters. Every swept access therefore starts at the
  // same clk_cal phase, well clear of both edges, and the offset moves one cycle a step.
  task automatic align_to_cal_phase();
    real phase;
    do begin
      @(negedge clk_cfg);
      phase = $realtime + CFG_PERIOD - cal_rise_time;
      phase = phase - cal_rise_period * $floor(phase / cal_rise_period);
    end while (phase < 0.15 * cal_rise_period || phase > 0.35 * cal_rise_period);
  endtask

  task automatic cal_reset_during_access(input logic write, input logic [31:0] address, input logic [31:0] wdata,
                                         output logic [31:0] rdata, output logic error);
    int outcome;
    real release_time;
    align_to_cal_phase();
    fork
      cfg_access(write, address, wdata, rdata, error, outcome);
      begin
        @(posedge cfg_req);
        repeat (sweep_offset + 1) @(negedge clk_cal);
        rst_cal_n = 1'b0;
        repeat (CAL_RESET_CYCLES) @(negedge clk_cal);
        rst_cal_n = 1'b1;
        release_time = $realtime;
      end
    join
    if (outcome != ACCESS_DONE) fail($sformatf("access to %h not completed around a clk_cal reset", address));

    // An access that runs after the release needs the clk_cal synchronizer and two clk_cfg
    // stages before its acknowledge can show, so an earlier one ran before the reset.
    acked_early = last_ack_time < release_time + 2.0 * CFG_PERIOD;
    wait_cycles(4);
  endtask

  // The first offset puts the reset ahead of the request, which must then run after it.
  task automatic sweep_outcome(input logic effect, inout logic previous, inout int changes);
    if (sweep_offset == 0 && effect != previous) fail("an access not held back by a reset that came first");
    if (effect != previous) changes = changes + 1;
    previous = effect;
  endtask

  localparam logic [31:0] REF_FLIP_DATA = 32'h0004_0000;
  localparam logic [6:0] REF_FLIP_CHECK = 7'h21;

  task automatic test_reset_cal();
    logic [31:0] rdata;
    logic [31:0] status;
    logic error;
    logic flipped;
    int outcome;
    int transfer;
    int changes;
    logic previous;
    real release_time;

    load_case("short", 0);
    load_reference();

    // reset in mid-traffic, with a request made during it
    program_case_settings();
    arm_case();
    fork
      drive_case_beats(0, 3000);
      begin
        wait_cycles(2048 + 250);
        rst_cal_n = 1'b0;
        wait_cycles(48);
        rst_cal_n = 1'b1;
        release_time = $realtime;
      end
      begin
        @(negedge rst_cal_n);
        cfg_access(1'b1, ADDR_ELEM_BASE, 32'd4, rdata, error, outcome);
        if (outcome != ACCESS_DONE || error) fail("write made during clk_cal reset not served");
        if (last_ack_time < release_time) fail("write acknowledged during clk_cal reset");
      end
    join
    if (est_seen == 0) fail("no estimate left before the reset");
    read_expect(ADDR_ELEM_BASE, 32'd4, "ELEM_BASE written during the reset");
    write_register(ADDR_ELEM_BASE, 32'd0);
    expect_reset_registers("after clk_cal reset");
    read_expect(REF_BASE + 4 * 7, ref_words[7][31:0], "REF[7] kept through clk_cal reset");

    // access in the first cycle after the reset
    pulse_cal_reset(CAL_RESET_CYCLES);
    cfg_access(1'b1, ADDR_SB_FIRST, 32'd2, rdata, error, outcome);
    if (outcome != ACCESS_DONE || error) fail("write right after clk_cal reset not served");
    read_expect(ADDR_SB_FIRST, 32'd2, "SB_FIRST written right after the reset");
    program_case_settings();
    arm_case();
    drive_case_beats(0, case_beats - 1);
    finish_burst("burst after clk_cal reset");

    // Minimum reset in each clk_cal cycle of a write. An early reset delays the write, a late
    // one clears it after it took effect; a write that ran twice stays set at late offsets.
    write_register(ADDR_ELEM_BASE, 32'd6);
    transfer = access_clk_cal_cycles;
    note($sformatf("a register transfer takes %0d clk_cal cycles", transfer));
    changes = 0;
    previous = 1'b1;
    for (sweep_offset = 0; sweep_offset <= transfer + 4; sweep_offset++) begin
      write_register(ADDR_ELEM_BASE, 32'd0);
      cal_reset_during_access(1'b1, ADDR_ELEM_BASE, 32'd6, rdata, error);
      if (error) fail("ELEM_BASE write around a clk_cal reset gave cfg_error");
      read_register(ADDR_ELEM_BASE, rdata);
      if (rdata != 32'd6 && rdata != 32'd0) fail($sformatf("ELEM_BASE %h after a reset at offset %0d", rdata, sweep_offset));
      if (acked_early && rdata == 32'd6)
        fail($sformatf("ELEM_BASE write ran again after a reset at offset %0d", sweep_offset));
      sweep_outcome(rdata == 32'd6, previous, changes);
    end
    if (changes != 1 || previous) fail($sformatf("ELEM_BASE write: outcome changed %0d times over the sweep", changes));

    // the same for ARM
    changes = 0;
    previous = 1'b1;
    for (sweep_offset = 0; sweep_offset <= transfer + 4; sweep_offset++) begin
      cal_reset_during_access(1'b1, ADDR_COMMAND, COMMAND_ARM, rdata, error);
      if (error) fail("ARM around a clk_cal reset gave cfg_error");
      read_register(ADDR_STATUS, status);
      if (status != STATUS_IDLE && status != STATUS_ARMED)
        fail($sformatf("STATUS %h after ARM and a reset at offset %0d", status, sweep_offset));
      if (acked_early && status == STATUS_ARMED)
        fail($sformatf("ARM ran again after a reset at offset %0d", sweep_offset));
      sweep_outcome(status == STATUS_ARMED, previous, changes);
      write_register(ADDR_COMMAND, COMMAND_ABORT);
    end
    if (changes != 1 || previous) fail($sformatf("ARM: outcome changed %0d times over the sweep", changes));

    // a read interrupted the same way
    for (sweep_offset = 0; sweep_offset <= transfer + 4; sweep_offset++) begin
      cal_reset_during_access(1'b0, REF_BASE + 4 * 40, 32'd0, rdata, error);
      if (error || rdata != ref_words[40][31:0])
        fail($sformatf("REF[40] read around a reset at offset %0d gave %h, error %b", sweep_offset, rdata, error));
    end

    // A reference write reaches the macro before its acknowledge. Cut there by the reset, it
    // runs again with the flips back at zero, so only an acknowledged write leaves them.
    changes = 0;
    previous = 1'b0;
    for (sweep_offset = 0; sweep_offset <= transfer + 8; sweep_offset++) begin
      set_flips(REF_FLIP_DATA, REF_FLIP_CHECK);
      cal_reset_during_access(1'b1, REF_BASE + 4 * 41, ref_words[41][31:0], rdata, error);
      flip_data_now = '0;
      flip_check_now = '0;
      if (error) fail("REF[41] write around a clk_cal reset gave cfg_error");
      read_register(REF_BASE + 4 * 41, rdata);
      flipped = rdata == (ref_words[41][31:0] ^ REF_FLIP_DATA);
      if (!flipped && rdata != ref_words[41][31:0])
        fail($sformatf("REF[41] %h after a reset at offset %0d", rdata, sweep_offset));
      read_expect(ADDR_REF_CHECK, {25'd0, check_bits(ref_words[41][31:0]) ^ (flipped ? REF_FLIP_CHECK : 7'd0)},
                  $sformatf("REF_CHECK of REF[41] after a reset at offset %0d", sweep_offset));
      if (acked_early && !flipped)
        fail($sformatf("REF[41] write ran again after a reset at offset %0d", sweep_offset));
      sweep_outcome(flipped, previous, changes);
    end
    if (changes != 1 || !previous) fail($sformatf("REF[41] write: outcome changed %0d times over the sweep", changes));
    set_flips(ref_words[41][63:32], ref_words[41][70:64]);
    write_register(REF_BASE + 4 * 41, ref_words[41][31:0]);
    set_flips('0, '0);

    expect_reset_registers("after the sweeps");
    program_case_settings();
    arm_case();
    drive_case_beats(0, case_beats - 1);
    finish_burst("burst after the sweeps");
  endtask

  // reset_cfg: clk_cfg reset alone
  logic acked_before_reset = 1'b0;

  task automatic cfg_reset_during_access(input logic [31:0] address, input logic [31:0] wdata,
                                         input logic [31:0] next_address, input logic [31:0] next_wdata);
    logic [31:0] rdata;
    logic error;
    int outcome;
    int waited;
    acked_before_reset = 1'b0;
    fork
      cfg_access(1'b1, address, wdata, rdata, error, outcome);
      begin
        @(posedge cfg_req);
        repeat (sweep_offset) @(negedge clk_cfg);
        acked_before_reset = last_access_acked;
        rst_cfg_n = 1'b0;
        cfg_req = 1'b0;
        cfg_write = 1'b1;
        cfg_addr = ADDR_STEP_LIMIT;
        cfg_wdata = STEP_LIMIT_MARK;
        repeat (CFG_RESET_CYCLES) @(negedge clk_cfg);
        rst_cfg_n = 1'b1;
      end
    join

    // request in the first cycle after the reset
    cfg_write = 1'b1;
    cfg_addr = next_address;
    cfg_wdata = next_wdata;
    cfg_req = 1'b1;
    waited = 0;
    while (!cfg_ack && waited < 2000) begin
      @(posedge clk_cfg);
      waited = waited + 1;
    end
    if (!cfg_ack) fail("request right after clk_cfg reset not acknowledged");
    if (cfg_error) fail("request right after clk_cfg reset gave cfg_error");
    @(negedge clk_cfg);
    cfg_req = 1'b0;
    while (cfg_ack) @(posedge clk_cfg);
  endtask

  task automatic sweep_cfg_writes(input int transfer);
    logic [31:0] value;
    for (sweep_offset = 0; sweep_offset <= transfer + 2; sweep_offset++) begin
      value = 2 * (sweep_offset % 15) + 2;
      cfg_reset_during_access(ADDR_ELEM_BASE, 32'd30, ADDR_ELEM_BASE, value);
      wait_cycles(40);
      read_expect(ADDR_ELEM_BASE, value, $sformatf("ELEM_BASE after clk_cfg reset at offset %0d", sweep_offset));
      read_expect(ADDR_STEP_LIMIT, settings[4], $sformatf("STEP_LIMIT after a clk_cfg reset at offset %0d", sweep_offset));
    end
  endtask

  task automatic test_reset_cfg();
    logic [31:0] status;
    int transfer;

    load_case("short", 0);
    load_reference();
    write_register(ADDR_STEP_LIMIT, settings[4]);
    read_expect(ADDR_ID, ID_VALUE, "ID");
    transfer = access_clk_cfg_cycles;
    note($sformatf("a register transfer takes %0d clk_cfg cycles", transfer));

    // ARM takes effect once or not at all
    for (sweep_offset = 0; sweep_offset <= transfer + 2; sweep_offset++) begin
      cfg_reset_during_access(ADDR_COMMAND, COMMAND_ARM, ADDR_PILOTS, 32'd1);
      read_register(ADDR_STATUS, status);
      if (status != STATUS_IDLE && status != STATUS_ARMED)
        fail($sformatf("STATUS %h after ARM and a clk_cfg reset at offset %0d", status, sweep_offset));
      if (acked_before_reset && status != STATUS_ARMED)
        fail($sformatf("acknowledged ARM lost by a clk_cfg reset at offset %0d", sweep_offset));
      read_expect(ADDR_STEP_LIMIT, settings[4], $sformatf("STEP_LIMIT after a clk_cfg reset at offset %0d", sweep_offset));
      write_register(ADDR_COMMAND, COMMAND_ABORT);
    end

    // ELEM_BASE writes with the engine idle
    sweep_cfg_writes(transfer);

    // the same while a burst streams, which must not notice
    program_case_settings();
    arm_case();
    fork
      drive_case_beats(0, case_beats - 1);
      sweep_cfg_writes(transfer);
    join
    write_register(ADDR_ELEM_BASE, settings[3]);
    finish_burst("burst under clk_cfg resets");
  endtask

  // reset_both: both resets from an arbitrary state
  logic traffic_on = 1'b0;

  task automatic random_stream();
    int n;
    while (traffic_on) begin
      case ($urandom_range(3, 0))
        0: idle_cycles($urandom_range(20, 1));
        1: begin
          n = $urandom_range(300, 0);
          for (int k = 0; k < n && traffic_on; k++) drive_beat($urandom, $urandom, $urandom, {$urandom, $urandom});
          idle_cycle();
        end
        default: begin
          n = $urandom_range(4000, 0);
          for (int k = n; k < n + 600 && traffic_on; k++) drive_case_beat(k);
          idle_cycle();
        end
      endcase
    end
  endtask

  task automatic random_registers(input int accesses);
    logic [31:0] address;
    logic [31:0] rdata;
    logic error;
    int outcome;
    for (int k = 0; k < accesses; k++) begin
      case ($urandom_range(7, 0))
        0: address = ADDR_COMMAND;
        1: address = ADDR_STATUS;
        2: address = ADDR_PILOTS + 4 * $urandom_range(6, 0);
        3: address = ADDR_FLIP_DATA + 4 * $urandom_range(2, 0);
        4: address = REF_BASE + 4 * $urandom_range(4095, 1536);
        5: address = SUM_BASE + 4 * $urandom_range(2047, 0);
        6: address = FIT_BASE + 4 * $urandom_range(767, 0);
        default: address = $urandom & 32'h0003_FFFC;
      endcase
      if (address >= REF_BASE && address < REF_BASE + 4 * 1536) address = address + 4 * 2048;
      cfg_access($urandom, address, (address == ADDR_COMMAND) ? $urandom_range(3, 0) : $urandom, rdata, error, outcome);
    end
  endtask

  // Order 0 starts both together, 1 nests the clk_cal reset inside the clk_cfg one, 2 starts
  // clk_cal first and 3 starts clk_cfg first with clk_cal ending last.
  task automatic both_resets(input int order);
    @(negedge clk_cfg);
    case (order)
      0: begin
        rst_cal_n = 1'b0;
        rst_cfg_n = 1'b0;
        cfg_req = 1'b0;
        fork
          begin
            #(CAL_RESET_CYCLES * cal_period);
            rst_cal_n = 1'b1;
          end
          begin
            repeat (CFG_RESET_CYCLES) @(negedge clk_cfg);
            rst_cfg_n = 1'b1;
          end
        join
      end
      1: fork
        pulse_cfg_reset(CFG_RESET_CYCLES);
        begin
          #(1.2 * CFG_PERIOD);
          pulse_cal_reset(CAL_RESET_CYCLES);
        end
      join
      2: fork
        pulse_cal_reset(CAL_RESET_CYCLES);
        begin
          #(1.5);
          pulse_cfg_reset(CFG_RESET_CYCLES);
        end
      join
      default: fork
        pulse_cfg_reset(CFG_RESET_CYCLES);
        begin
          #(4.0 * CFG_PERIOD);
          pulse_cal_reset(CAL_RESET_CYCLES);
        end
      join
    endcase
  endtask

  // A write waits behind a long clk_cal reset, and a minimum clk_cfg reset falls a given number
  // of clk_cal cycles before that reset ends, with the master's bus left at another write.
  task automatic both_resets_around_write(input int advance);
    logic [31:0] rdata;
    logic [31:0] status;
    logic error;
    int outcome;
    @(negedge clk_cal);
    rst_cal_n = 1'b0;
    fork
      cfg_access(1'b1, ADDR_ELEM_BASE, 32'd2, rdata, error, outcome);
      begin
        wait_cycles(40 - advance);
        rst_cfg_n = 1'b0;
        cfg_req = 1'b0;
        cfg_write = 1'b1;
        cfg_addr = ADDR_STEP_LIMIT;
        cfg_wdata = STEP_LIMIT_MARK;
        #(CFG_RESET_CYCLES * CFG_PERIOD);
        rst_cfg_n = 1'b1;
      end
      begin
        wait_cycles(40);
        rst_cal_n = 1'b1;
      end
    join
    wait_cycles(40);
    read_register(ADDR_ELEM_BASE, rdata);
    if (rdata != 32'd0 && rdata != 32'd2) fail($sformatf("ELEM_BASE %h after both resets, advance %0d", rdata, advance));
    read_expect(ADDR_STEP_LIMIT, 32'h2000, $sformatf("STEP_LIMIT after both resets, advance %0d", advance));
    read_register(ADDR_STATUS, status);
    if (status != STATUS_IDLE) fail($sformatf("STATUS %h after both resets, advance %0d", status, advance));
    write_register(ADDR_ELEM_BASE, 32'd0);
  endtask

  task automatic test_reset_both();
    logic [31:0] rdata;
    logic error;
    int outcome;
    load_case("short", 0);
    load_reference();

    for (int advance = -8; advance <= 30; advance++) both_resets_around_write(advance);

    for (int round = 0; round < 5; round++) begin
      compare_records = 1'b0;
      latency_checks = 1'b0;
      records_allowed = 1'b1;
      traffic_on = 1'b1;
      fork
        random_stream();
        begin
          program_case_settings();
          write_register(ADDR_COMMAND, COMMAND_ARM);
          random_registers(30 + $urandom_range(20, 0));
          fork
            cfg_access(1'b0, $urandom_range(14, 0) * 4, 32'd0, rdata, error, outcome);
            begin
              wait_cycles($urandom_range(20, 2));
              both_resets(round % 4);
            end
          join
          wait_cycles(20);
          traffic_on = 1'b0;
        end
      join
      idle_cycle();

      // first request after both resets, then a good burst
      read_expect(ADDR_STATUS, STATUS_IDLE, $sformatf("round %0d: first request after both resets", round));
      expect_reset_registers($sformatf("round %0d", round));
      program_case_settings();
      arm_case();
      drive_case_beats(0, case_beats - 1);
      finish_burst($sformatf("burst after both resets, round %0d", round));
    end
  endtask

  // contexts: no sum survives a clear in mid-subband
  task automatic first_subband_check(input string label);
    arm_case();
    expect_records(32, 0);
    drive_case_beats(0, 140);
    idle_cycles(LATENCY + 2 * 32 + 40);
    if (est_seen != 32) fail($sformatf("%s: %0d estimates of subband 0, expected 32", label, est_seen));
    abort_now();
  endtask

  // chain 2's samples sent as chain 0, so that anything left over changes the sums
  task automatic stale_traffic(input int count);
    for (int n = 0; n < count; n++) drive_beat(0, 0, 2 * n, beats[4096 + n][63:0]);
    idle_cycle();
  endtask

  task automatic test_contexts();
    load_case("short", 0);
    load_reference();
    program_case_settings();

    for (int offset = 0; offset < 128; offset++) begin
      // ABORT, with its effect swept over subband 0 and its drain
      arm_case();
      compare_records = 1'b0;
      latency_checks = 1'b0;
      fork
        begin
          idle_cycles(16);
          stale_traffic(offset + 24);
        end
        begin
          wait_cycles(offset);
          abort_now();
        end
      join
      first_subband_check($sformatf("ABORT at offset %0d", offset));

      // clk_cal reset
      if (offset % 2 == 0) begin
        arm_case();
        compare_records = 1'b0;
        latency_checks = 1'b0;
        stale_traffic(offset);
        pulse_cal_reset(CAL_RESET_CYCLES);
        wait_cycles(4);
        program_case_settings();
        first_subband_check($sformatf("reset at beat %0d", offset));
      end
    end
    bursts_done = 0;
    read_expect(ADDR_BURSTS, 32'd0, "BURSTS after partial bursts");
    arm_case();
    drive_case_beats(0, case_beats - 1);
    finish_burst("full burst after the clears");
  endtask

  // Main sequence

  // Icarus does not compare strings in a case statement.
  function automatic int number_of_test(input string name);
    if (name == "workload") return 0;
    if (name == "bursts") return 1;
    if (name == "stress") return 2;
    if (name == "registers") return 3;
    if (name == "faults") return 4;
    if (name == "reset_cal") return 5;
    if (name == "reset_cfg") return 6;
    if (name == "reset_both") return 7;
    if (name == "contexts") return 8;
    return -1;
  endfunction

  initial begin
    real half_period;
    int cfg_phase_tenths;
    int test_number;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    void'($value$plusargs("cases=%s", cases_dir));
    void'($value$plusargs("period_ns=%f", cal_period));
    test_number = number_of_test(test_name);
    case (test_number)
      0: begin seed = 11; cfg_phase_tenths = 3; watchdog_cycles = 600000; end
      1: begin seed = 12; cfg_phase_tenths = 17; watchdog_cycles = 900000; end
      2: begin seed = 13; cfg_phase_tenths = 29; watchdog_cycles = 600000; end
      3: begin seed = 14; cfg_phase_tenths = 41; watchdog_cycles = 400000; end
      4: begin seed = 15; cfg_phase_tenths = 8; watchdog_cycles = 600000; end
      5: begin seed = 16; cfg_phase_tenths = 22; watchdog_cycles = 500000; end
      6: begin seed = 17; cfg_phase_tenths = 36; watchdog_cycles = 500000; end
      7: begin seed = 18; cfg_phase_tenths = 47; watchdog_cycles = 500000; end
      8: begin seed = 19; cfg_phase_tenths = 13; watchdog_cycles = 600000; end
      default: begin
        $display("BENCH FAIL unknown test '%s'", test_name);
        $finish;
      end
    endcase
    cfg_phase = 0.1 * cfg_phase_tenths;
    void'($value$plusargs("cfg_phase_ns=%f", cfg_phase));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    half_period = cal_period / 2.0;
    fork
      forever #(half_period) clk_cal = ~clk_cal;
      begin
        #(cfg_phase);
        forever #(CFG_PERIOD / 2.0) clk_cfg = ~clk_cfg;
      end
    join_none

    // power-on reset, longer than both minimums
    repeat (20) @(negedge clk_cal);
    repeat (6) @(negedge clk_cfg);
    rst_cal_n = 1'b1;
    rst_cfg_n = 1'b1;
    repeat (8) @(negedge clk_cfg);
    stream_checks_on = 1'b1;
    cfg_checks_on = 1'b1;
    note($sformatf("clk_cal %0.4f ns, clk_cfg phase %0.1f ns, seed %0d", cal_period, cfg_phase, seed));

    case (test_number)
      0: test_workload();
      1: test_bursts();
      2: test_stress();
      3: test_registers();
      4: test_faults();
      5: test_reset_cal();
      6: test_reset_cfg();
      7: test_reset_both();
      8: test_contexts();
      default: ;
    endcase

    idle_cycles(50);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors in %s", errors, test_name);
    $finish;
  end

endmodule
