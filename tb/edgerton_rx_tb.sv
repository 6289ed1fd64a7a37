// Self-checking top-level testbench of the Edgerton-RX receive chip
`timescale 1ns/1ps

module edgerton_rx_tb;

  localparam int MAX_SAMPLES = 140000;
  localparam int MAX_LINES = 96;
  localparam int MAX_REPLIES = MAX_LINES - 17;
  localparam int RAMP_LENGTH = 2048;
  localparam logic [31:0] CASE_MAGIC = 32'hED520001;

  localparam real ADC_QUARTER = 15.625;
  localparam real HOST_PERIOD = 20.0;
  localparam real HOST_INPUT_DELAY = 8.0;
  localparam real HOST_SAMPLE_DELAY = 19.0;
  localparam real RECORD_LATENCY = 22.0;

  // reply flags from the case files
  localparam int EXPECT = 1;
  localparam int ABORTABLE = 2;
  localparam int DROPPED = 3;
  localparam int CUT = 4;
  localparam int OPTIONAL = 5;

  // reply states
  localparam int PENDING = 0;
  localparam int RECEIVED = 1;
  localparam int ABORTED = 2;
  localparam int DISCARDED = 3;
  localparam int LOST = 4;

  // registers
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CONTROL = 8'h01;
  localparam logic [7:0] REG_STATUS = 8'h02;
  localparam logic [7:0] REG_CHANNEL_ENABLE = 8'h03;
  localparam logic [7:0] REG_COEF_INDEX = 8'h04;
  localparam logic [7:0] REG_COEF_DATA = 8'h05;
  localparam logic [7:0] REG_CHANNEL_CONFIG = 8'h10;
  localparam logic [7:0] REG_CHANNEL_LENGTH = 8'h20;
  localparam logic [7:0] REG_RECORDS_SENT = 8'h30;
  localparam logic [7:0] REG_REPLIES_DROPPED = 8'h31;
  localparam logic [7:0] REG_CRC_ERRORS = 8'h32;
  localparam logic [7:0] REG_RECORDS_DISCARDED = 8'h33;
  localparam logic [7:0] REG_LONGEST_TRACEBACK = 8'h34;
  localparam logic [7:0] REG_LONGEST_CLEAR = 8'h35;
  localparam logic [7:0] REG_FIRST_SAMPLE_I = 8'h36;
  localparam logic [7:0] REG_QUEUE_OVERFLOWS = 8'h37;
  localparam logic [7:0] REG_PROTOCOL_ERRORS = 8'h38;

  localparam logic [15:0] CHIP_ID = 16'hED52;
  localparam int TRACEBACK_LIMIT = 300;
  localparam int CLEAR_LIMIT = 1200;
  localparam int BIST_LIMIT = 10000;
  localparam int LATENCY_SAMPLES = 800;

  // pins
  logic        clk_core;
  logic        adc_clk;
  logic [11:0] adc_data;
  logic        host_clk;
  logic        host_rx_valid;
  logic [3:0]  host_rx_data;
  wire         host_rx_ready;
  wire         host_tx_valid;
  wire  [3:0]  host_tx_data;
  logic        host_tx_ready;
  logic        rst_n;
  logic        test_mode;
  logic        scan_en;
  logic [2:0]  scan_in;
  wire  [2:0]  scan_out;
  logic        bist_start;
  wire         bist_done;
  wire         bist_fail;

  edgerton_rx dut (
    .adc_clk       (adc_clk),
    .adc_data      (adc_data),
    .host_clk      (host_clk),
    .host_rx_valid (host_rx_valid),
    .host_rx_data  (host_rx_data),
    .host_rx_ready (host_rx_ready),
    .host_tx_valid (host_tx_valid),
    .host_tx_data  (host_tx_data),
    .host_tx_ready (host_tx_ready),
    .clk_core      (clk_core),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .bist_start    (bist_start),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail)
  );

  // run selection and case data
  string test_name;
  string run_name;
  string stimulus_name;
  real   core_period;

  logic [23:0]  samples [0:MAX_SAMPLES-1];
  logic [255:0] run_table [0:MAX_LINES-1];
  logic [15:0]  coefficients [0:255];

  int sample_count;
  int reply_count;
  int stop_sample;
  int event_sample [0:3];

  logic [15:0] channel_config [0:15];
  logic [7:0]  channel_length [0:15];
  logic [15:0] later_config [0:15];
  logic [7:0]  later_length [0:15];
  int          cut_sample [0:15][0:1];
  bit          cut_done [0:15][0:1];
  int          cut_length [0:15];
  logic [15:0] enable_mask;

  logic [127:0] reply_data [0:MAX_REPLIES-1];
  int           reply_length [0:MAX_REPLIES-1];
  int           reply_channel [0:MAX_REPLIES-1];
  logic         reply_crc_good [0:MAX_REPLIES-1];
  logic         reply_truncated [0:MAX_REPLIES-1];
  int           reply_flag [0:MAX_REPLIES-1];
  int           reply_start [0:MAX_REPLIES-1];
  int           reply_data_end [0:MAX_REPLIES-1];
  int           reply_end [0:MAX_REPLIES-1];
  int           reply_state [0:MAX_REPLIES-1];
  bit           reply_decoded [0:MAX_REPLIES-1];

  // bookkeeping
  int     error_count;
  longint core_cycles;
  int     longest_traceback;
  int     records_received;
  int     records_aborted;
  int     records_since_clear;
  int     crc_errors_seen;
  int     expected_sequence;
  bit     abort_window;
  int     abort_nibbles;
  bit     abort_partial;
  bit     outputs_checked;
  realtime stream_start_time;
  realtime header_time;
  realtime first_record_time;
  realtime last_record_time;
  realtime overrun_limit;

  function automatic string run_stimulus(string name);
    case (name)
      "config", "backpressure", "crc_error", "adc_late": return "traffic";
      "reset_core", "reset_datapath", "bist": return "abort";
      default: return name;
    endcase
  endfunction

  task automatic error(string message);
    error_count++;
    if (error_count <= 30)
      $display("ERROR at %0.3f us: %s", $realtime / 1000.0, message);
  endtask

  task automatic finish_run();
    if (error_count == 0) begin
      $display("%s: %0d records, %0d core cycles, %0.1f us", test_name, records_received,
               core_cycles, $realtime / 1000.0);
      $display("BENCH PASS");
    end
    else begin
      $display("%s: %0d errors", test_name, error_count);
      $display("BENCH FAIL");
    end
    $finish(0);
  endtask

  task automatic fatal(string message);
    error(message);
    finish_run();
  endtask

  // clocks
  bit core_clock_held = 1'b0;

  initial begin
    core_period = 7.352;
    void'($value$plusargs("period_ns=%f", core_period));
    clk_core = 1'b0;
    #(1.1);
    forever begin
      #(core_period / 2.0);
      if (clk_core || !core_clock_held)
        clk_core = ~clk_core;
    end
  end

  initial begin
    host_clk = 1'b0;
    #(4.7);
    forever #(HOST_PERIOD / 2.0) host_clk = ~host_clk;
  end

  always @(posedge clk_core)
    core_cycles <= core_cycles + 1;

  // ADC source: lead loop, case stream or ramp
  bit adc_running = 1'b0;
  bit streaming = 1'b0;
  bit stream_request = 1'b0;
  bit ramp_active = 1'b0;
  int lead_index = 0;
  int stream_index = 0;
  int ramp_index = 0;
  realtime ramp_time [0:RAMP_LENGTH-1];
  logic [23:0] adc_word;

  function automatic logic [11:0] ramp_value(int index);
    return 12'hF80 + index[11:0];
  endfunction

  // Past the stop the last 32 samples repeat. They hold the carriers alone, and the
  // carriers repeat every 32 samples, so the channels see no step.
  function automatic logic [23:0] stream_word(int index);
    if (index < stop_sample)
      return samples[index];
    return samples[stop_sample - 32 + (index - stop_sample) % 32];
  endfunction

  initial begin
    adc_clk = 1'b0;
    adc_data = 12'h000;
    wait (adc_running);
    #(3.3);
    forever begin
      if (streaming) begin
        adc_word = stream_word(stream_index);
      end
      else begin
        adc_word = samples[lead_index];
      end
      if (ramp_active && ramp_index < RAMP_LENGTH) begin
        adc_word = {ramp_value(ramp_index), 12'h000};
        ramp_time[ramp_index] = $realtime + ADC_QUARTER;
        ramp_index++;
      end
      adc_data = adc_word[23:12];
      #(ADC_QUARTER) adc_clk = 1'b1;
      #(ADC_QUARTER) adc_data = adc_word[11:0];
      #(ADC_QUARTER) adc_clk = 1'b0;
      #(ADC_QUARTER);

      // a stream starts at the loop boundary so that the carriers keep their phase
      if (streaming) begin
        stream_index++;
      end
      else begin
        lead_index = (lead_index + 1) % 32;
        if (stream_request && lead_index == 0) begin
          streaming = 1'b1;
          stream_start_time = $realtime;
        end
      end
    end
  end

  // time of the I edge of a stream sample
  function automatic realtime sample_time(int index);
    return stream_start_time + index * 4.0 * ADC_QUARTER + ADC_QUARTER;
  endfunction

  task automatic start_ramp();
    ramp_index = 0;
    ramp_active = 1'b1;
  endtask

  task automatic wait_stream(int index);
    while (!streaming || stream_index < index)
      @(posedge adc_clk);
  endtask

  task automatic start_stream();
    stream_request = 1'b1;
    while (!streaming)
      @(posedge adc_clk);
  endtask

  // Host to chip: one nibble a cycle from the command queue. With host_gaps set, a
  // pseudo-random quarter of the cycles between nibbles stay idle.
  logic [3:0]  command_nibbles [$];
  bit          presenting;
  bit          ready_seen;
  bit          taken;
  realtime     ready_rise_time;
  bit          ready_was_high;
  bit          host_gaps;
  logic [15:0] send_lfsr = 16'hACE1;

  initial begin
    host_rx_valid = 1'b0;
    host_rx_data = 4'h0;
    forever begin
      @(posedge host_clk);
      taken = presenting && ready_seen;
      if (taken)
        void'(command_nibbles.pop_front());
      #(HOST_INPUT_DELAY);
      send_lfsr = {send_lfsr[14:0], send_lfsr[15] ^ send_lfsr[13] ^ send_lfsr[12] ^ send_lfsr[10]};
      if (command_nibbles.size() > 0
          && ((presenting && !taken) || !host_gaps || send_lfsr[1:0] != 2'b00)) begin
        host_rx_valid = 1'b1;
        host_rx_data = command_nibbles[0];
        presenting = 1'b1;
      end
      else begin
        host_rx_valid = 1'b0;
        host_rx_data = 4'h0;
        presenting = 1'b0;
      end
      #(HOST_SAMPLE_DELAY - HOST_INPUT_DELAY);
      ready_seen = host_rx_ready === 1'b1;
      if (ready_seen && !ready_was_high)
        ready_rise_time = $realtime;
      ready_was_high = ready_seen;
    end
  end

  // Chip to host: packets are assembled as their nibbles arrive. With host_stutter
  // set, host_tx_ready drops in a pseudo-random quarter of the cycles.
  bit          host_stutter;
  logic [15:0] receive_lfsr = 16'h1D0F;
  logic [23:0] answer_log [0:1023];
  logic [23:0] burst_expected [$];
  bit         tx_ready_wanted;
  int         stall_sample;
  bit         tx_seen;
  logic [3:0] tx_seen_data;
  int         packet_nibbles;
  logic [3:0] packet_type;
  logic [159:0] packet_body;
  int         answer_count;
  logic [7:0] answer_address;
  logic [15:0] answer_data;

  initial begin
    host_tx_ready = 1'b0;
    forever begin
      @(posedge host_clk);
      if (tx_seen)
        take_nibble(tx_seen_data);
      #(HOST_INPUT_DELAY);
      receive_lfsr = {receive_lfsr[14:0],
                      receive_lfsr[15] ^ receive_lfsr[13] ^ receive_lfsr[12] ^ receive_lfsr[10]};
      host_tx_ready = tx_ready_wanted && !(host_stutter && receive_lfsr[1:0] == 2'b00);
      if (!tx_ready_wanted)
        stall_sample = stream_index;
      #(HOST_SAMPLE_DELAY - HOST_INPUT_DELAY);
      tx_seen = host_tx_valid === 1'b1 && host_tx_ready;
      tx_seen_data = host_tx_data;
      if (outputs_checked && $isunknown({host_rx_ready, host_tx_valid, bist_done, bist_fail}))
        error("unknown level on a control output");
      if (outputs_checked && scan_out !== 3'b000)
        error($sformatf("scan_out is %b outside scan shift", scan_out));
      if (tx_seen && $isunknown(host_tx_data))
        error("unknown host_tx_data while host_tx_valid is high");
    end
  end

  task automatic take_nibble(logic [3:0] nibble);
    if (packet_nibbles == 0) begin
      packet_type = nibble;
      packet_body = '0;
      packet_nibbles = 1;
      header_time = $realtime;
      if (nibble != 4'hA && nibble != 4'h5) begin
        error($sformatf("packet of unknown type %h", nibble));
        packet_nibbles = 0;
      end
      return;
    end
    packet_body = {packet_body[155:0], nibble};
    packet_nibbles++;
    if (packet_type == 4'hA && packet_nibbles == 7) begin
      answer_address = packet_body[23:16];
      answer_data = packet_body[15:0];
      answer_log[answer_count % 1024] = packet_body[23:0];
      answer_count++;
      packet_nibbles = 0;
    end
    else if (packet_type == 4'h5 && packet_nibbles == 41) begin
      check_record(packet_body);
      packet_nibbles = 0;
    end
  endtask

  function automatic int record_nibbles_sent();
    return packet_type == 4'h5 ? packet_nibbles : 0;
  endfunction

  // record checks
  function automatic int pending_reply(int channel, int after);
    for (int index = after + 1; index < reply_count; index++)
      if (reply_channel[index] == channel && reply_state[index] == PENDING
          && (reply_flag[index] == EXPECT || reply_flag[index] == ABORTABLE
              || reply_flag[index] == OPTIONAL))
        return index;
    return -1;
  endfunction

  task automatic check_record(logic [159:0] body);
    logic [127:0] data;
    logic [31:0]  status;
    int           channel;
    int           index;
    int           next_index;
    int           first_difference;

    data = body[159:32];
    status = body[31:0];
    channel = status[11:8];
    records_received++;
    records_since_clear++;
    if (records_received == 1)
      first_record_time = header_time;
    last_record_time = header_time;

    if (status[15] !== 1'b0 || status[31:24] !== 8'h00)
      error($sformatf("record status %h has nonzero spare bits", status));
    if (status[23:16] !== expected_sequence[7:0])
      error($sformatf("record sequence %0d, expected %0d", status[23:16],
                      expected_sequence[7:0]));
    expected_sequence = status[23:16] + 1;

    // A reply cut by disabling its channel may give a record of any content or none.
    // The cut replies are taken as lost when the record matches the first uncut reply
    // after them.
    index = pending_reply(channel, -1);
    if (index >= 0 && reply_flag[index] == OPTIONAL) begin
      next_index = index;
      while (next_index >= 0 && reply_flag[next_index] == OPTIONAL)
        next_index = pending_reply(channel, next_index);
      if (next_index >= 0 && data === reply_data[next_index]) begin
        for (int cut_index = index; cut_index < next_index; cut_index++)
          if (reply_channel[cut_index] == channel && reply_state[cut_index] == PENDING)
            reply_state[cut_index] = LOST;
        index = next_index;
      end
      else begin
        reply_state[index] = RECEIVED;
        $display("record %0d channel %0d from a cut reply: %h status %h", status[23:16],
                 channel, data, status);
        if (!status[12] && status[7:0] > 16)
          crc_errors_seen++;
        return;
      end
    end
    if (index < 0) begin
      error($sformatf("unexpected record on channel %0d: %h status %h", channel, data,
                      status));
      return;
    end
    if (!streaming || stream_index < reply_data_end[index])
      error($sformatf("record on channel %0d before its reply ended at sample %0d",
                      channel, reply_data_end[index]));

    // Unless the host held the link after the reply ended, a record must arrive
    // within 50 us and one bit after the reply's dummy bit.
    if (stall_sample < reply_data_end[index] && !abort_window
        && stream_index > 2 * reply_end[index] - reply_data_end[index] + LATENCY_SAMPLES)
      error($sformatf("record on channel %0d arrived at sample %0d, %0d samples after its reply ended",
                      channel, stream_index, stream_index - reply_end[index]));

    if (abort_partial && !status[14])
      error($sformatf("record on channel %0d under way at the reset was not aborted",
                      channel));
    abort_partial = 1'b0;

    if (status[14]) begin
      records_aborted++;
      reply_state[index] = ABORTED;
      if (!abort_window)
        error($sformatf("aborted record on channel %0d with no reset", channel));
      first_difference = 32;
      for (int nibble = 31; nibble >= 0; nibble--)
        if (data[nibble*4 +: 4] !== reply_data[index][nibble*4 +: 4]) begin
          first_difference = 31 - nibble;
          break;
        end
      if (first_difference < 32 && (data << (first_difference * 4)) !== '0)
        error($sformatf("aborted record on channel %0d: %h is no prefix of %h", channel,
                        data, reply_data[index]));
      if (first_difference < abort_nibbles)
        error($sformatf("aborted record on channel %0d lost data sent before the reset",
                        channel));
      $display("record %0d channel %0d aborted after %0d data nibbles at %0.3f us",
               status[23:16], channel, first_difference, $realtime / 1000.0);
      return;
    end

    reply_state[index] = RECEIVED;
    reply_decoded[index] = data === reply_data[index] && status[7:0] === reply_length[index][7:0]
                           && status[12] === reply_crc_good[index];
    if (!status[12] && status[7:0] > 16)
      crc_errors_seen++;
    if (data !== reply_data[index] || status[7:0] !== reply_length[index][7:0]
        || status[12] !== reply_crc_good[index] || status[13] !== reply_truncated[index])
      error($sformatf("record on channel %0d: %h length %0d crc %b truncated %b, expected %h length %0d crc %b truncated %b (reply at sample %0d)",
                      channel, data, status[7:0], status[12], status[13], reply_data[index],
                      reply_length[index], reply_crc_good[index], reply_truncated[index],
                      reply_start[index]));
  endtask

  // host commands
  task automatic host_write(logic [7:0] address, logic [15:0] data);
    command_nibbles.push_back(4'h1);
    command_nibbles.push_back(address[7:4]);
    command_nibbles.push_back(address[3:0]);
    command_nibbles.push_back(data[15:12]);
    command_nibbles.push_back(data[11:8]);
    command_nibbles.push_back(data[7:4]);
    command_nibbles.push_back(data[3:0]);
  endtask

  task automatic host_flush();
    realtime limit;
    limit = $realtime + 100000.0;
    while (command_nibbles.size() != 0) begin
      @(posedge host_clk);
      if ($realtime > limit)
        fatal("host_rx_ready stayed low for 100 us");
    end
  endtask

  task automatic host_read(logic [7:0] address, output logic [15:0] data);
    int      answers_before;
    realtime limit;
    answers_before = answer_count;
    command_nibbles.push_back(4'h2);
    command_nibbles.push_back(address[7:4]);
    command_nibbles.push_back(address[3:0]);
    host_flush();
    limit = $realtime + 100000.0;
    while (answer_count == answers_before) begin
      @(posedge host_clk);
      if ($realtime > limit)
        fatal($sformatf("no answer to the read of %h", address));
    end
    if (answer_count != answers_before + 1)
      error($sformatf("%0d answers to one read of %h", answer_count - answers_before, address));
    if (answer_log[answers_before % 1024][23:16] !== address)
      error($sformatf("answer for address %h to a read of %h",
                      answer_log[answers_before % 1024][23:16], address));
    data = answer_log[answers_before % 1024][15:0];
  endtask

  task automatic expect_register(logic [7:0] address, logic [15:0] value, string name);
    logic [15:0] data;
    host_read(address, data);
    if (data !== value)
      error($sformatf("%s (%h) reads %h, expected %h", name, address, data, value));
  endtask

  task automatic expect_bits(logic [7:0] address, logic [15:0] mask, logic [15:0] value,
                             string name);
    logic [15:0] data;
    host_read(address, data);
    if ((data & mask) !== value)
      error($sformatf("%s (%h) reads %h, expected %h under mask %h", name, address, data,
                      value, mask));
  endtask

  // The case files lie beside the testbench's own copy of the sources, which for a patched
  // copy in the build folder is not the project's root that the runs start from; +cases=
  // names another folder, which ends in a slash
  function automatic string cases_folder();
    string source;
    string name;
    if ($value$plusargs("cases=%s", source))
      return source;
    source = `__FILE__;
    name = "tb/edgerton_rx_tb.sv";
    if (source.len() >= name.len()
        && source.substr(source.len() - name.len(), source.len() - 1) == name)
      return {source.substr(0, source.len() - name.len() - 1), "tests/cases/"};
    return "tests/cases/";
  endfunction

  // set-up
  task automatic load_case();
    logic [255:0] line;
    string        cases;
    cases = cases_folder();
    stimulus_name = run_stimulus(run_name);

    // The second part of a run reads its case over the first part's, whose lines must not
    // stand in for a missing or short file
    foreach (samples[index])
      samples[index] = 'x;
    foreach (run_table[index])
      run_table[index] = 'x;
    $readmemh({cases, stimulus_name, "_adc.hex"}, samples);
    $readmemh({cases, run_name, ".hex"}, run_table);
    $readmemh({cases, "coefficients.hex"}, coefficients);

    line = run_table[0];
    if (line[255:224] !== CASE_MAGIC)
      fatal($sformatf("no case file for test %s", run_name));
    sample_count = line[223:192];
    reply_count = line[191:160];
    stop_sample = line[159:128];
    event_sample[0] = line[127:96];
    event_sample[1] = line[95:64];
    event_sample[2] = line[63:32];
    event_sample[3] = line[31:0];
    if (sample_count > MAX_SAMPLES || reply_count > MAX_REPLIES || stop_sample > sample_count
        || stop_sample % 32 != 0 || $isunknown(samples[sample_count-1]))
      fatal("case files do not fit the testbench");
    for (int index = 0; index < 256; index++)
      if ($isunknown(coefficients[index]))
        fatal("coefficient file incomplete");

    enable_mask = '0;
    for (int channel = 0; channel < 16; channel++) begin
      line = run_table[1 + channel];
      channel_config[channel] = line[15:0];
      channel_length[channel] = line[23:16];
      enable_mask[channel] = line[24];
      later_config[channel] = line[47:32];
      later_length[channel] = line[55:48];
      cut_sample[channel][0] = line[95:64];
      cut_sample[channel][1] = line[127:96];
      cut_done[channel][0] = 1'b0;
      cut_done[channel][1] = 1'b0;
      cut_length[channel] = line[159:128];
    end

    for (int index = 0; index < reply_count; index++) begin
      line = run_table[17 + index];
      reply_data[index] = line[255:128];
      reply_length[index] = line[127:120];
      reply_channel[index] = line[119:116];
      reply_crc_good[index] = line[115];
      reply_truncated[index] = line[114];
      reply_flag[index] = line[111:104];
      reply_start[index] = line[95:64];
      reply_data_end[index] = line[63:32];
      reply_end[index] = line[31:0];
      reply_state[index] = PENDING;
      reply_decoded[index] = 1'b0;
    end
  endtask

  task automatic load_coefficients();
    host_write(REG_COEF_INDEX, 16'h0000);
    for (int index = 0; index < 256; index++)
      host_write(REG_COEF_DATA, coefficients[index]);
    host_flush();
  endtask

  task automatic configure_channels();
    for (int channel = 0; channel < 16; channel++)
      if (enable_mask[channel]) begin
        host_write(REG_CHANNEL_CONFIG + channel[7:0], channel_config[channel]);
        host_write(REG_CHANNEL_LENGTH + channel[7:0], {8'h00, channel_length[channel]});
      end
    host_write(REG_CHANNEL_ENABLE, enable_mask);
  endtask

  task automatic configure_chip();
    expect_bits(REG_STATUS, 16'h0001, 16'h0000, "STATUS before the coefficients");
    load_coefficients();
    expect_bits(REG_STATUS, 16'h0021, 16'h0001, "STATUS after the coefficients");
    configure_channels();
    host_write(REG_CONTROL, 16'h0001);
    expect_bits(REG_STATUS, 16'h0003, 16'h0003, "STATUS after receive enable");
  endtask

  task automatic check_outputs_in_reset();
    if (host_rx_ready !== 1'b0 || host_tx_valid !== 1'b0 || bist_done !== 1'b0
        || bist_fail !== 1'b0 || scan_out !== 3'b000)
      error($sformatf("outputs in reset: rx_ready %b tx_valid %b bist %b%b scan_out %b",
                      host_rx_ready, host_tx_valid, bist_done, bist_fail, scan_out));
  endtask

  // rst_n falls after time 0 even at the start, so that a four-state simulator sees
  // the edge in domains whose clock is not yet running. The ID read is queued while
  // rst_n is low, so its first nibble waits on the pins and goes in at the first edge
  // with host_rx_ready high.
  //
  // With scan_time set, test_mode is raised for that long in the middle of the reset. It
  // takes the resets straight from the pin, so every output must keep its reset level. The
  // window outlasts the STATE sweep, so a domain let out early would show. scan_out is not
  // checked there, because in the netlist it shows the last flop of each chain.
  task automatic reset_pulse(realtime low_time, realtime scan_time = 0.0);
    #(1.0);
    outputs_checked = 1'b0;
    rst_n = 1'b0;
    packet_nibbles = 0;
    command_nibbles.delete();
    tx_ready_wanted = 1'b1;
    #(low_time);
    if (scan_time > 0.0) begin
      test_mode = 1'b1;
      repeat (int'(scan_time / HOST_PERIOD)) begin
        @(posedge host_clk);
        #(1.0);
        if (host_rx_ready !== 1'b0 || host_tx_valid !== 1'b0 || bist_done !== 1'b0
            || bist_fail !== 1'b0) begin
          error($sformatf("outputs in reset with test_mode high: rx_ready %b tx_valid %b bist %b%b",
                          host_rx_ready, host_tx_valid, bist_done, bist_fail));
          break;
        end
      end
      test_mode = 1'b0;
      #(low_time);
    end
    check_outputs_in_reset();
    command_nibbles.push_back(4'h2);
    command_nibbles.push_back(4'h0);
    command_nibbles.push_back(4'h0);
    expected_sequence = 0;
    records_since_clear = 0;
    crc_errors_seen = 0;
    #(1.3);
    rst_n = 1'b1;
    first_command_check("reset");
    outputs_checked = 1'b1;
  endtask

  task automatic first_command_check(string label);
    int      answers_before;
    realtime limit;
    answers_before = answer_count;
    limit = $realtime + 100000.0;
    while (answer_count == answers_before) begin
      @(posedge host_clk);
      if ($realtime > limit)
        fatal($sformatf("no answer to the first command after the %s", label));
    end
    if (answer_address !== REG_ID || answer_data !== CHIP_ID)
      error($sformatf("first command after the %s answered %h %h", label, answer_address,
                      answer_data));
  endtask

  // The first sample after a reset is told by its ramp value. Its I edge must be the
  // third adc_clk rising edge after core_ready rises, or the fourth where the
  // synchronizer takes it late. core_ready is not at the pins, so its time is
  // bounded by host_rx_ready, which rises on the third or fourth host_clk edge after it.
  function automatic int ramp_edge_after(realtime time_point, int count);
    for (int index = 0; index < ramp_index; index++)
      if (ramp_time[index] > time_point)
        return index + count - 1;
    return RAMP_LENGTH;
  endfunction

  task automatic check_first_sample(int earliest, int latest, string label);
    logic [15:0] value;
    int          index;
    host_read(REG_FIRST_SAMPLE_I, value);
    index = int'(value[11:0]) - 'hF80;
    if (index < 0)
      index += 4096;
    if (value[15:12] !== {4{value[11]}}) begin
      error($sformatf("FIRST_SAMPLE_I %h after the %s is not sign-extended", value, label));
      return;
    end
    if (index >= ramp_index) begin
      error($sformatf("FIRST_SAMPLE_I %h after the %s is no ramp sample", value, label));
      return;
    end
    if (index < earliest || index > latest)
      error($sformatf("first sample after the %s is ramp sample %0d (edge at %0.3f us), allowed %0d to %0d",
                      label, index, ramp_time[index] / 1000.0, earliest, latest));
  endtask

  task automatic check_first_sample_after_ready(string label);
    realtime ready_edge;
    ready_edge = ready_rise_time - HOST_SAMPLE_DELAY;
    check_first_sample(ramp_edge_after(ready_edge - 4.0 * HOST_PERIOD, 3),
                       ramp_edge_after(ready_edge - 2.0 * HOST_PERIOD, 4), label);
  endtask

  // Final checks. STATUS is polled while the records arrive, so that answers and
  // records meet on the link.
  task automatic drain(realtime timeout);
    realtime limit;
    bit      waiting;
    limit = $realtime + timeout;
    waiting = 1'b1;
    while (waiting && $realtime < limit) begin
      expect_bits(REG_STATUS, 16'h0007, 16'h0003, "STATUS while records arrive");
      #(700.0);
      waiting = 1'b0;
      for (int index = 0; index < reply_count; index++)
        if (reply_flag[index] == EXPECT && reply_state[index] == PENDING)
          waiting = 1'b1;
    end
    #(5000.0);
    for (int index = 0; index < reply_count; index++)
      if (reply_flag[index] == EXPECT && reply_state[index] != RECEIVED)
        error($sformatf("reply on channel %0d from sample %0d to %0d never arrived",
                        reply_channel[index], reply_start[index], reply_data_end[index]));
  endtask

  task automatic settle_discards(int aborted_expected);
    int discarded;
    discarded = 0;
    for (int index = 0; index < reply_count; index++)
      if (reply_flag[index] == ABORTABLE && reply_state[index] == PENDING) begin
        reply_state[index] = DISCARDED;
        discarded++;
      end
    $display("%0d records discarded, %0d aborted", discarded, records_aborted);
    if (records_aborted != aborted_expected)
      error($sformatf("%0d aborted records, expected %0d", records_aborted,
                      aborted_expected));
    expect_register(REG_RECORDS_DISCARDED, discarded[15:0], "RECORDS_DISCARDED");
  endtask

  task automatic final_checks();
    logic [15:0] traceback;
    logic [15:0] clear;
    int          dropped;

    dropped = 0;
    for (int index = 0; index < reply_count; index++)
      if (reply_flag[index] == DROPPED)
        dropped++;
    expect_register(REG_RECORDS_SENT, records_since_clear[15:0], "RECORDS_SENT");
    expect_register(REG_REPLIES_DROPPED, dropped[15:0], "REPLIES_DROPPED");
    expect_register(REG_CRC_ERRORS, crc_errors_seen[15:0], "CRC_ERRORS");
    expect_register(REG_QUEUE_OVERFLOWS, 16'h0000, "QUEUE_OVERFLOWS");
    expect_register(REG_PROTOCOL_ERRORS, 16'h0000, "PROTOCOL_ERRORS");

    host_read(REG_LONGEST_TRACEBACK, traceback);

    // A figure printed twice in one run keeps its last value, so the second part of the
    // mixed run prints the longer traceback of the two parts
    if (traceback > longest_traceback)
      longest_traceback = traceback;
    if (traceback != longest_traceback)
      $display("%s: LONGEST_TRACEBACK %0d cycles", run_name, traceback);
    $display("FIGURE traceback_cycles %0d", longest_traceback);
    if (traceback > TRACEBACK_LIMIT)
      error($sformatf("longest traceback %0d cycles, limit %0d", traceback,
                      TRACEBACK_LIMIT));
    if (records_received > 0 && traceback == 0)
      error("LONGEST_TRACEBACK is 0 after records were sent");

    host_read(REG_LONGEST_CLEAR, clear);
    if (records_since_clear > 0 && clear < traceback)
      error($sformatf("LONGEST_CLEAR %0d is shorter than LONGEST_TRACEBACK %0d", clear,
                      traceback));
    if (records_since_clear == 0 && (clear != 0 || traceback != 0))
      error($sformatf("LONGEST_CLEAR %0d and LONGEST_TRACEBACK %0d with no records", clear,
                      traceback));
    if (clear > CLEAR_LIMIT)
      error($sformatf("clear time %0d cycles, limit %0d", clear, CLEAR_LIMIT));
    if (run_name == "mixed")
      mixed_figures();
    if (run_name == "wave")
      wave_figures();
    if (test_name == "workload") begin
      $display("FIGURE clear_cycles %0d", clear);
      power_window(clear, traceback);
    end
  endtask

  // replies decoded at the pins
  task automatic mixed_figures();
    int decoded;
    decoded = 0;
    for (int index = 0; index < reply_count; index++)
      decoded += reply_decoded[index];
    $display("mixed: %0d of %0d replies decoded", decoded, reply_count);
    $display("FIGURE mixed_decoded %0d", decoded);
  endtask

  // Replies of the wave decoded at the pins, all and those in Miller-2, which are the ones
  // that ask for replays
  task automatic wave_figures();
    int decoded;
    int miller2;
    int miller2_decoded;
    decoded = 0;
    miller2 = 0;
    miller2_decoded = 0;
    for (int index = 0; index < reply_count; index++) begin
      if (channel_config[reply_channel[index]][6:5] == 2'd1) begin
        miller2++;
        miller2_decoded += reply_decoded[index];
      end
      decoded += reply_decoded[index];
    end
    $display("wave: %0d of %0d replies decoded, %0d of %0d in Miller-2", decoded, reply_count,
             miller2_decoded, miller2);
    $display("FIGURE wave_decoded %0d", decoded);
    $display("FIGURE wave_miller2_decoded %0d", miller2_decoded);
  endtask

  // The power window is the stretch in which the engines trace back together: from the end of
  // the first traceback to the start of the last. The first traceback ends RECORD_LATENCY core
  // cycles before the header of the first record reaches the host pins, since the link is idle
  // then. LONGEST_CLEAR runs from the first traceback's start to the last one's end, and every
  // traceback of the group takes about LONGEST_TRACEBACK, so the window is LONGEST_CLEAR less
  // two tracebacks long.
  task automatic power_window(logic [15:0] clear, logic [15:0] traceback);
    realtime from_time;
    realtime to_time;
    from_time = first_record_time - RECORD_LATENCY * core_period;
    to_time = from_time + (real'(clear) - 2.0 * real'(traceback)) * core_period;
    $display("power window from %0.3f us to %0.3f us, first record at %0.3f us, LONGEST_CLEAR %0.3f us",
             from_time / 1000.0, to_time / 1000.0, first_record_time / 1000.0,
             clear * core_period / 1000.0);
    $display("FIGURE power_from_ns %0d", longint'(from_time));
    $display("FIGURE power_to_ns %0d", longint'(to_time));
    if (records_received == 0 || to_time <= from_time)
      error("no traceback window after the replies");
    if (to_time > sample_time(stop_sample))
      error($sformatf("power window ends at %0.3f us, after the stimulus stops at %0.3f us",
                      to_time / 1000.0, sample_time(stop_sample) / 1000.0));
  endtask

  // runs
  task automatic start_run();
    reset_pulse(200.0);
    #(3000.0);
    ramp_active = 1'b0;
    check_first_sample_after_ready("power-on reset");
    configure_chip();
    start_stream();
  endtask

  task automatic run_plain();
    start_run();
    cut_channels(stop_sample);
    wait_stream(stop_sample);
    drain(300000.0);
    final_checks();
  endtask

  // Sign-off allows no thirteenth run, so the wave after noise runs as the second part of the
  // mixed run's simulation. It starts from a power-on reset like a run of its own, because that
  // is the one start that leaves nothing of the first part in the timing unit, the counters or
  // the channel set-up.
  task automatic run_mixed();
    run_plain();
    start_part("wave");
    run_plain();
  endtask

  // The ADC goes back to the lead loop of the new case, with the ramp on. The part begins at a
  // multiple of 500 ns, where the ADC loop and host_clk have the phase they have at time 0,
  // and the lead loop and ramp restart together on the next sample. The reset and the first
  // samples then come as in the part's own run, and only clk_core's phase differs.
  task automatic start_part(string name);
    stream_request = 1'b0;
    streaming = 1'b0;
    stream_index = 0;
    run_name = name;
    load_case();
    set_up_part();

    #(500.0 * $ceil(($realtime + 100.0) / 500.0) - $realtime);
    lead_index = 31;
    start_ramp();
  endtask

  // the loaded case's announcement, host link habits and overrun limit
  task automatic set_up_part();
    overrun_limit = $realtime + stop_sample * 62.5 + 1000000.0;
    $display("run %s on %s: %0d samples, %0d replies, core period %0.3f ns", run_name,
             stimulus_name, sample_count, reply_count, core_period);
    host_gaps = run_name == "config" || run_name == "mixed" || run_name == "crc_error";
    host_stutter = run_name == "config" || run_name == "mixed" || run_name == "fm0";
  endtask

  // Channels disabled for 5 us in the middle of a reply, at the samples their set-up
  // names, up to the given sample. A cut that comes late would miss the part of the
  // reply it is meant for, so it fails the run. A channel whose set-up gives a cut length
  // stays disabled for that many stream samples instead.
  task automatic cut_channels(int limit);
    int          next;
    int          length;
    logic [15:0] cut;
    forever begin
      next = limit;
      for (int channel = 0; channel < 16; channel++)
        for (int slot = 0; slot < 2; slot++)
          if (cut_sample[channel][slot] != 0 && !cut_done[channel][slot]
              && cut_sample[channel][slot] < next)
            next = cut_sample[channel][slot];
      if (next == limit)
        break;

      cut = '0;
      length = 0;
      for (int channel = 0; channel < 16; channel++)
        for (int slot = 0; slot < 2; slot++)
          if (cut_sample[channel][slot] == next) begin
            cut[channel] = 1'b1;
            cut_done[channel][slot] = 1'b1;
            if (cut_length[channel] > length)
              length = cut_length[channel];
          end
      wait_stream(next);
      if (stream_index > next + 32)
        error($sformatf("channel cut at sample %0d came at sample %0d", next, stream_index));
      host_write(REG_CHANNEL_ENABLE, enable_mask & ~cut);
      host_flush();
      if (length == 0)
        #(5000.0);
      else
        wait_stream(next + length);
      host_write(REG_CHANNEL_ENABLE, enable_mask);
      host_flush();
    end
  endtask

  task automatic run_config();
    logic [15:0] remapped;

    // registers answers_before any traffic
    reset_pulse(200.0);
    #(3000.0);
    ramp_active = 1'b0;
    expect_register(REG_STATUS, 16'h0000, "STATUS after reset");
    expect_register(REG_CONTROL, 16'h0000, "CONTROL after reset");
    expect_register(REG_CHANNEL_ENABLE, 16'h0000, "CHANNEL_ENABLE after reset");
    host_write(REG_ID, 16'h1234);
    expect_register(REG_ID, CHIP_ID, "ID after a write");
    host_write(REG_RECORDS_SENT, 16'h1234);
    expect_register(REG_RECORDS_SENT, 16'h0000, "RECORDS_SENT after a write");
    foreach (channel_config[channel]) begin
      host_write(REG_CHANNEL_CONFIG + channel[7:0], 16'hA5C3 ^ channel[15:0]);
      host_write(REG_CHANNEL_LENGTH + channel[7:0], 16'hFF00 | channel[15:0]);
    end
    foreach (channel_config[channel]) begin
      expect_register(REG_CHANNEL_CONFIG + channel[7:0], (16'hA5C3 ^ channel[15:0]) & 16'hFF7F,
                      "CHANNEL_CONFIG");
      expect_register(REG_CHANNEL_LENGTH + channel[7:0], channel[15:0], "CHANNEL_LENGTH");
    end
    host_write(REG_CHANNEL_ENABLE, 16'h5AA5);
    expect_register(REG_CHANNEL_ENABLE, 16'h5AA5, "CHANNEL_ENABLE");
    host_write(REG_CHANNEL_ENABLE, 16'h0000);
    host_write(REG_COEF_INDEX, 16'hABF0);
    expect_register(REG_COEF_INDEX, 16'h00F0, "COEF_INDEX");
    for (int index = 240; index < 243; index++)
      host_write(REG_COEF_DATA, coefficients[index]);
    expect_register(REG_COEF_INDEX, 16'h00F3, "COEF_INDEX after three writes");
    expect_register(REG_COEF_DATA, 16'h0000, "COEF_DATA");
    expect_bits(REG_STATUS, 16'h0001, 16'h0000, "STATUS after a partial load");
    expect_register(8'h06, 16'h0000, "unused address");
    expect_register(8'h0F, 16'h0000, "unused address");
    expect_register(8'h39, 16'h0000, "unused address");
    expect_register(8'h3F, 16'h0000, "unused address");
    expect_register(8'h40, 16'h0000, "unused address");
    expect_register(8'h80, 16'h0000, "unused address");
    expect_register(8'hFF, 16'h0000, "unused address");
    host_write(8'h07, 16'hFFFF);
    expect_register(8'h07, 16'h0000, "unused address after a write");
    check_first_sample_after_ready("power-on reset");

    // unknown opcodes, then clear statistics
    command_nibbles.push_back(4'h0);
    command_nibbles.push_back(4'h7);
    command_nibbles.push_back(4'hF);
    expect_register(REG_PROTOCOL_ERRORS, 16'h0003, "PROTOCOL_ERRORS");
    host_write(REG_CONTROL, 16'h0004);
    expect_register(REG_CONTROL, 16'h0000, "CONTROL after clear statistics");
    expect_register(REG_PROTOCOL_ERRORS, 16'h0000, "PROTOCOL_ERRORS after clear");
    records_since_clear = 0;

    configure_chip();
    for (int channel = 0; channel < 16; channel++)
      if (enable_mask[channel]) begin
        expect_register(REG_CHANNEL_CONFIG + channel[7:0], channel_config[channel],
                        "CHANNEL_CONFIG");
        expect_register(REG_CHANNEL_LENGTH + channel[7:0], {8'h00, channel_length[channel]},
                        "CHANNEL_LENGTH");
      end
    expect_register(REG_CHANNEL_ENABLE, enable_mask, "CHANNEL_ENABLE");
    expect_register(REG_CONTROL, 16'h0001, "CONTROL");
    expect_register(REG_ID, CHIP_ID, "ID");
    start_stream();

    cut_channels(event_sample[1]);

    // reload of the same coefficients while receiving
    wait_stream(event_sample[1]);
    load_coefficients();
    expect_bits(REG_STATUS, 16'h003F, 16'h0003, "STATUS after the reload");
    expect_register(REG_COEF_INDEX, 16'h0000, "COEF_INDEX after the reload");

    cut_channels(event_sample[0]);

    // Channel map change between replies. The channel is disabled for a few frames
    // around the change so that it restarts and settles on its new carrier.
    wait_stream(event_sample[0]);
    remapped = '0;
    for (int channel = 0; channel < 16; channel++)
      remapped[channel] = later_config[channel] != 0;
    host_write(REG_CHANNEL_ENABLE, enable_mask & ~remapped);
    for (int channel = 0; channel < 16; channel++)
      if (remapped[channel]) begin
        host_write(REG_CHANNEL_CONFIG + channel[7:0], later_config[channel]);
        host_write(REG_CHANNEL_LENGTH + channel[7:0], {8'h00, later_length[channel]});
        expect_register(REG_CHANNEL_CONFIG + channel[7:0], later_config[channel],
                        "CHANNEL_CONFIG after the change");
      end
    #(5000.0);
    host_write(REG_CHANNEL_ENABLE, enable_mask);
    expect_register(REG_CHANNEL_ENABLE, enable_mask, "CHANNEL_ENABLE after the change");

    // The host holds the link while the channels on bin 6 have a record waiting and
    // their next reply begins. That reply needs the slot of the reply cut earlier.
    cut_channels(event_sample[2]);
    wait_stream(event_sample[2]);
    tx_ready_wanted = 1'b0;
    cut_channels(event_sample[3]);
    wait_stream(event_sample[3]);
    tx_ready_wanted = 1'b1;

    cut_channels(stop_sample);
    wait_stream(stop_sample);
    drain(300000.0);
    final_checks();

    // clear statistics after traffic
    host_write(REG_CONTROL, 16'h0005);
    expect_register(REG_CONTROL, 16'h0001, "CONTROL after clear statistics");
    for (logic [7:0] address = REG_RECORDS_SENT; address <= REG_LONGEST_CLEAR; address++)
      expect_register(address, 16'h0000, "counter after clear statistics");
    expect_register(REG_QUEUE_OVERFLOWS, 16'h0000, "QUEUE_OVERFLOWS after clear statistics");
    expect_register(REG_PROTOCOL_ERRORS, 16'h0000, "PROTOCOL_ERRORS after clear statistics");
  endtask

  // Twelve reads while the host holds host_tx_ready low: the command buffer fills,
  // host_rx_ready must fall, and every answer must come in order after the release.
  task automatic read_burst_start(output int first_answer);
    first_answer = answer_count;
    burst_expected.delete();
    burst_expected.push_back({REG_ID, CHIP_ID});
    burst_expected.push_back({REG_CONTROL, 16'h0001});
    burst_expected.push_back({REG_CHANNEL_ENABLE, enable_mask});
    for (int channel = 0; channel < 6; channel++) begin
      burst_expected.push_back({REG_CHANNEL_CONFIG + channel[7:0], channel_config[channel] & 16'hFF7F});
    end
    for (int channel = 0; channel < 3; channel++)
      burst_expected.push_back({REG_CHANNEL_LENGTH + channel[7:0], 8'h00, channel_length[channel]});
    foreach (burst_expected[index]) begin
      command_nibbles.push_back(4'h2);
      command_nibbles.push_back(burst_expected[index][23:20]);
      command_nibbles.push_back(burst_expected[index][19:16]);
    end
  endtask

  task automatic read_burst_check(int first_answer);
    realtime limit;
    limit = $realtime + 100000.0;
    while (answer_count < first_answer + burst_expected.size()) begin
      @(posedge host_clk);
      if ($realtime > limit)
        fatal("answers to the read burst missing");
    end
    foreach (burst_expected[index])
      if (answer_log[(first_answer + index) % 1024] !== burst_expected[index])
        error($sformatf("answer %0d of the burst is %h, expected %h", index,
                        answer_log[(first_answer + index) % 1024], burst_expected[index]));
  endtask

  task automatic run_backpressure();
    int first_answer;
    bit ready_fell;
    start_run();
    wait_stream(event_sample[0]);
    tx_ready_wanted = 1'b0;
    #(20000.0);
    read_burst_start(first_answer);
    ready_fell = 1'b0;
    repeat (200) begin
      @(posedge host_clk);
      ready_fell |= !ready_seen;
    end
    if (!ready_fell)
      error("host_rx_ready stayed high with the command buffer full");
    if (answer_count != first_answer)
      error("answers sent while host_tx_ready was low");
    wait_stream(event_sample[1]);
    tx_ready_wanted = 1'b1;
    read_burst_check(first_answer);
    wait_stream(stop_sample);
    drain(300000.0);
    final_checks();
  endtask

  task automatic run_adc_late();
    reset_pulse(200.0);
    configure_chip();
    expect_register(REG_FIRST_SAMPLE_I, 16'h0000, "FIRST_SAMPLE_I with adc_clk stopped");
    #(10000.0);
    expect_register(REG_FIRST_SAMPLE_I, 16'h0000, "FIRST_SAMPLE_I with adc_clk stopped");
    if (records_received != 0)
      error("records with adc_clk stopped");

    start_ramp();
    adc_running = 1'b1;
    #(4000.0);
    ramp_active = 1'b0;
    check_first_sample(4, 5, "late adc_clk");
    start_stream();
    wait_stream(stop_sample);
    drain(300000.0);
    final_checks();
  endtask

  // Records are held by host_tx_ready, then one is let out partly before the reset. The
  // packer and the transmit FIFO run about 9 nibbles ahead of the pins, so the number let
  // out picks the word on offer when the reset comes: 4 leaves data word 2 there, 12 data
  // word 3 and 20 the status word.
  task automatic hold_records(int nibbles);
    wait_stream(event_sample[0]);
    tx_ready_wanted = 1'b0;
    wait_stream(event_sample[1]);
    tx_ready_wanted = 1'b1;
    while (record_nibbles_sent() < nibbles)
      @(posedge host_clk);
    tx_ready_wanted = 1'b0;
    repeat (3) @(posedge host_clk);
    wait_stream(event_sample[2]);
    abort_nibbles = record_nibbles_sent() - 1;
    if (abort_nibbles < nibbles - 2)
      error("no record was under way when the reset came");
  endtask

  task automatic wait_ready_low(string label);
    realtime limit;
    limit = $realtime + 5000.0;
    while (ready_seen) begin
      @(posedge host_clk);
      if ($realtime > limit)
        fatal($sformatf("host_rx_ready stayed high after the %s", label));
    end
  endtask

  // clk_core stops low for the given time as soon as host_rx_ready rises, before the
  // first sample pair has reached the core. The ADC side goes on writing, so the
  // capture FIFO fills and must keep its eight oldest pairs.
  task automatic hold_core_clock_at_ready(realtime hold_time);
    fork
      begin
        wait (rst_n === 1'b0);
        @(posedge host_rx_ready);
        core_clock_held = 1'b1;
        #(hold_time);
        core_clock_held = 1'b0;
      end
    join_none
  endtask

  task automatic run_reset_core();
    start_run();
    hold_records(12);

    start_ramp();
    #(137.0);
    hold_core_clock_at_ready(2000.0);
    reset_pulse(100.0, 1000.0);
    for (int index = 0; index < reply_count; index++)
      if (reply_flag[index] == ABORTABLE && reply_state[index] == PENDING)
        reply_state[index] = LOST;
    #(3000.0);
    ramp_active = 1'b0;
    check_first_sample_after_ready("core reset");
    expect_register(REG_STATUS, 16'h0000, "STATUS after the core reset");
    expect_register(REG_CHANNEL_ENABLE, 16'h0000, "CHANNEL_ENABLE after the core reset");
    configure_chip();

    wait_stream(stop_sample);
    drain(300000.0);
    final_checks();
  endtask

  task automatic run_reset_datapath();
    start_run();
    hold_records(4);

    start_ramp();
    abort_window = 1'b1;
    abort_partial = 1'b1;
    host_write(REG_CONTROL, 16'h0003);
    host_flush();
    wait_ready_low("datapath reset");
    command_nibbles.push_back(4'h2);
    command_nibbles.push_back(4'h0);
    command_nibbles.push_back(4'h0);
    tx_ready_wanted = 1'b1;
    first_command_check("datapath reset");
    #(3000.0);
    ramp_active = 1'b0;
    check_first_sample_after_ready("datapath reset");

    // registers keep their values
    expect_register(REG_CONTROL, 16'h0001, "CONTROL after the datapath reset");
    expect_bits(REG_STATUS, 16'h003F, 16'h0003, "STATUS after the datapath reset");
    expect_register(REG_CHANNEL_ENABLE, enable_mask, "CHANNEL_ENABLE after the datapath reset");
    for (int channel = 0; channel < 16; channel++)
      if (enable_mask[channel]) begin
        expect_register(REG_CHANNEL_CONFIG + channel[7:0], channel_config[channel],
                        "CHANNEL_CONFIG after the datapath reset");
        expect_register(REG_CHANNEL_LENGTH + channel[7:0], {8'h00, channel_length[channel]},
                        "CHANNEL_LENGTH after the datapath reset");
      end
    settle_discards(1);
    abort_window = 1'b0;

    wait_stream(stop_sample);
    drain(300000.0);
    final_checks();
  endtask

  task automatic run_bist();
    bit ready_high_in_bist;
    longint  bist_cycle;
    start_run();
    hold_records(20);

    start_ramp();
    abort_window = 1'b1;
    abort_partial = 1'b1;
    ready_high_in_bist = 1'b0;
    bist_start = 1'b1;
    bist_cycle = core_cycles;
    wait_ready_low("BIST start");
    command_nibbles.push_back(4'h2);
    command_nibbles.push_back(4'h0);
    command_nibbles.push_back(4'h0);
    tx_ready_wanted = 1'b1;
    while (bist_done !== 1'b1) begin
      @(posedge clk_core);
      if (core_cycles - bist_cycle > BIST_LIMIT)
        fatal($sformatf("bist_done not high %0d core cycles after bist_start", BIST_LIMIT));
      if (ready_seen && !ready_high_in_bist) begin
        error("host_rx_ready high during BIST");
        ready_high_in_bist = 1'b1;
      end
    end
    $display("bist_done after %0d core cycles", core_cycles - bist_cycle);
    if (bist_fail !== 1'b0)
      error("bist_fail is high");
    first_command_check("BIST");
    bist_start = 1'b0;
    #(3000.0);
    ramp_active = 1'b0;
    check_first_sample_after_ready("BIST");

    expect_register(REG_STATUS, 16'h0028, "STATUS after BIST");
    expect_register(REG_CONTROL, 16'h0001, "CONTROL after BIST");
    settle_discards(1);
    abort_window = 1'b0;

    load_coefficients();
    expect_bits(REG_STATUS, 16'h003F, 16'h000B, "STATUS after the reload");
    if (bist_done !== 1'b1 || bist_fail !== 1'b0)
      error("bist_done or bist_fail changed after the reload");

    wait_stream(stop_sample);
    drain(300000.0);
    final_checks();
  endtask

  // watchdogs
  initial begin
    #(20000000.0);
    fatal("watchdog: the run took more than 20 ms");
  end

  initial
    forever begin
      #(1000.0);
      if ($realtime > overrun_limit)
        fatal("watchdog: the run overran its stimulus by 1 ms");
    end

  // main
  initial begin
    rst_n = 1'b1;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 3'b000;
    bist_start = 1'b0;
    streaming = 1'b0;
    stream_request = 1'b0;
    ramp_active = 1'b1;
    ramp_index = 0;
    lead_index = 0;
    stream_index = 0;
    presenting = 1'b0;
    ready_seen = 1'b0;
    ready_was_high = 1'b0;
    ready_rise_time = 0.0;
    tx_ready_wanted = 1'b1;
    stall_sample = 0;
    tx_seen = 1'b0;
    packet_nibbles = 0;
    packet_type = 4'h0;
    answer_count = 0;
    error_count = 0;
    core_cycles = 0;
    longest_traceback = 0;
    records_received = 0;
    records_aborted = 0;
    records_since_clear = 0;
    crc_errors_seen = 0;
    expected_sequence = 0;
    abort_window = 1'b0;
    abort_nibbles = 0;
    abort_partial = 1'b0;
    outputs_checked = 1'b0;
    stop_sample = 0;
    stream_start_time = 0.0;
    header_time = 0.0;
    first_record_time = 0.0;
    last_record_time = 0.0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    run_name = test_name;
    adc_running = test_name != "adc_late";
    load_case();
    set_up_part();

    case (test_name)
      "workload", "fm0", "miller", "strong", "crc_error", "wave": run_plain();
      "mixed": run_mixed();
      "config": run_config();
      "backpressure": run_backpressure();
      "adc_late": run_adc_late();
      "reset_core": run_reset_core();
      "reset_datapath": run_reset_datapath();
      "bist": run_bist();
      default: fatal($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
