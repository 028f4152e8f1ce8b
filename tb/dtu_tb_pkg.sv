package dtu_tb_pkg;

  // RUN SETTINGS
  string           test_name = "";
  string           case_name = "";
  real             core_period_ns = 0.943;
  real             rx_period_ns = 1.0;
  longint unsigned random_state = 64'h9e37_79b9_7f4a_7c15;
  int              errors = 0;
  int              datatype_hold_checks = 0;  // snapshot checks seen by the decoder's white-box check

  // Time in ns whatever the time unit of the build.
  function automatic real now_ns();
    return $realtime / 1.0ns;
  endfunction

  function automatic void report_error(string text);
    errors++;
    if (errors <= 40)
      $display("ERROR %0.3f ns [%s]: %s", now_ns(), case_name, text);
    else if (errors == 41)
      $display("ERROR further errors are counted but not printed");
  endfunction

  // RANDOM NUMBERS
  // The bench keeps its own generator so that a run repeats exactly for one seed.
  function automatic void seed_random(longint unsigned seed);
    random_state = seed ^ 64'h9e37_79b9_7f4a_7c15;
    if (random_state == 0)
      random_state = 1;
  endfunction

  function automatic longint unsigned random64();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    longint unsigned span;
    span = longint'(high - low + 1);
    return low + int'(random64() % span);
  endfunction

  function automatic bit random_percent(int percent);
    return random_range(0, 99) < percent;
  endfunction

  // PORT BEHAVIOUR OF THE BENCH
  typedef enum int {
    STALL_NONE,      // ready always high, or valid whenever data is there
    STALL_SINGLE,    // one-cycle stalls swept over beat positions
    STALL_RANDOM,    // random stalls with occasional long ones
    STALL_SLOW,      // rx only: long gaps between the beats of a packet
    STALL_LONG       // W only: ready held low for a long stretch from a beat offered
  } stall_mode_t;

  typedef enum int {
    RESPONSE_FIXED,  // each response a fixed number of cycles after wlast
    RESPONSE_RANDOM, // random latency, responses kept in order
    RESPONSE_BATCH   // responses held, then released back to back
  } response_mode_t;

  stall_mode_t    rx_stall = STALL_NONE;
  stall_mode_t    aw_stall = STALL_NONE;
  stall_mode_t    w_stall = STALL_NONE;
  stall_mode_t    b_stall = STALL_NONE;
  stall_mode_t    cpl_stall = STALL_NONE;
  response_mode_t response_mode = RESPONSE_FIXED;
  int             response_latency = 4;
  int             response_latency_max = 4;
  int             response_batch = 8;
  bit             rotate_error_kinds = 0;
  bit             compare_bursts = 1;

  // CASE: STREAM
  logic          beat_last [$];
  logic [63:0]   beat_keep [$];
  logic [63:0]   beat_user [$];
  logic [511:0]  beat_data [$];

  typedef struct packed {
    logic [31:0] first;        // index of the first beat
    logic [31:0] beats;
    logic        sop;
    logic [1:0]  kind;
    logic [4:0]  msg;
    logic [5:0]  datatype;
    logic [18:0] offset;
    logic [12:0] length;
    logic [31:0] instance_id;  // message instance, all ones when none
  } packet_t;

  packet_t packets [$];
  int      stream_beats = 0;

  localparam logic [31:0] NO_INSTANCE = '1;
  localparam logic [1:0]  KIND_DATA = 2'd0;
  localparam logic [1:0]  KIND_POST = 2'd1;
  localparam logic [1:0]  KIND_DATATYPE = 2'd2;
  localparam logic [1:0]  KIND_SNAPSHOT = 2'd3;

  // CASE: EXPECTED RESULTS
  typedef struct packed {
    logic [63:0] addr;
    logic [7:0]  awlen;
    logic [31:0] first_beat;   // index into the expected W beats
  } expected_burst_t;

  expected_burst_t expected_bursts [$];
  logic [63:0]     expected_w_strobe [$];
  logic [511:0]    expected_w_data [$];
  logic            expected_w_last [$];
  bit              have_bursts = 0;

  logic [511:0]    expected_memory_data [longint unsigned];
  logic [63:0]     expected_memory_mask [longint unsigned];
  longint          expected_memory_bytes = 0;
  logic [127:0]    expected_completions [$];
  logic [63:0]     error_range_low [$];
  logic [63:0]     error_range_high [$];
  bit              error_range_given [$];  // the case gives the response for the range
  logic [1:0]      error_range_bresp [$];
  logic [3:0]      error_range_bid [$];

  // INSTANCES OF POSTED MESSAGES
  logic [4:0]      instance_msg [$];
  bit              instance_done [$];
  bit              message_closed [32];  // completed and not posted again since

  // OWNERS OF HOST BYTES
  // One byte per host byte: [7] written by more than one message, [6] valid, [4:0] message.
  logic [511:0]    owner_map [longint unsigned];

  // HOST SIDE
  typedef struct packed {
    logic [63:0]  addr;
    logic [7:0]   awlen;
    logic [31:0]  sequence_number;  // AW handshakes since the case started
    logic [7:0]   beats_seen;
    logic         complete;         // every W beat seen
    logic         error;            // answered with an error
    logic [7:0]   error_range;      // first error range that the burst writes
    logic [1:0]   response;
    logic [3:0]   response_id;
    logic [31:0]  owners;           // messages that alone own a byte written by the burst
    logic [63:0]  due_cycle;
  } burst_t;

  burst_t          bursts [longint];  // accepted AW, not yet answered, by sequence number
  longint          next_burst = 0;    // sequence number of the next AW
  longint          next_w_burst = 0;  // burst that takes the next W beat
  longint          next_answer = 0;   // burst that gets the next response
  logic [63:0]     early_w_strobe [$];
  logic [511:0]    early_w_data [$];
  logic            early_w_last [$];
  logic [511:0]    host_memory_data [longint unsigned];
  logic [63:0]     host_memory_mask [longint unsigned];
  longint          aw_count = 0;
  longint          w_count = 0;
  longint          b_count = 0;
  longint          written_bytes = 0;

  logic [127:0]    received_completions [$];

  // MEASUREMENTS
  longint          accepted_beat_cycle [$];
  longint          w_beat_cycle [$];
  longint          w_beat_bytes [$];
  longint          last_host_activity = 0;

  // FILE READING
  function automatic string clean_line(string line);
    int cut;
    cut = line.len();
    for (int i = 0; i + 1 < line.len(); i++) begin
      if (line[i] == "/" && line[i+1] == "/") begin
        cut = i;
        break;
      end
    end
    return line.substr(0, cut - 1);
  endfunction

  function automatic bit blank(string line);
    for (int i = 0; i < line.len(); i++) begin
      if (line[i] != " " && line[i] != "\t" && line[i] != "\n" && line[i] != "\r")
        return 0;
    end
    return 1;
  endfunction

  function automatic string strip_leading(string line);
    int i;
    i = 0;
    while (i < line.len() && (line[i] == " " || line[i] == "\t"))
      i++;
    return line.substr(i, line.len() - 1);
  endfunction

  function automatic int open_case_file(string name, bit required);
    int fd;
    string path;
    path = {"tests/cases/", case_name, "/", name};
    fd = $fopen(path, "r");
    if (fd == 0 && required)
      report_error({"cannot open ", path});
    return fd;
  endfunction

  function automatic void load_stream();
    int fd;
    int count;
    int line_number;
    string line;
    logic [3:0] last_field;
    logic [63:0] keep;
    logic [63:0] user;
    logic [511:0] data;
    beat_last.delete();
    beat_keep.delete();
    beat_user.delete();
    beat_data.delete();
    fd = open_case_file("stream.hex", 1);
    if (fd == 0)
      return;
    line_number = 0;
    while (!$feof(fd)) begin
      line = "";
      count = $fgets(line, fd);
      if (count == 0)
        break;
      line_number++;
      line = clean_line(line);
      if (blank(line))
        continue;
      count = $sscanf(line, "%h %h %h %h", last_field, keep, user, data);
      if (count != 4) begin
        report_error($sformatf("stream.hex line %0d: expected L KEEP USER DATA", line_number));
        continue;
      end
      beat_last.push_back(last_field[0]);
      beat_keep.push_back(keep);
      beat_user.push_back(user);
      beat_data.push_back(data);
    end
    $fclose(fd);
    stream_beats = beat_data.size();
  endfunction

  function automatic void load_bursts();
    int fd;
    int count;
    int line_number;
    string line;
    logic [63:0] addr;
    logic [63:0] length;
    logic [63:0] strobe;
    logic [511:0] data;
    logic [3:0] last_field;
    int beats_of [$];
    int length_of [$];
    bit as_awlen;
    bit as_beats;
    expected_burst_t burst;
    expected_bursts.delete();
    expected_w_strobe.delete();
    expected_w_data.delete();
    expected_w_last.delete();
    have_bursts = 0;
    fd = open_case_file("bursts.hex", compare_bursts);
    if (fd == 0)
      return;
    line_number = 0;
    while (!$feof(fd)) begin
      line = "";
      count = $fgets(line, fd);
      if (count == 0)
        break;
      line_number++;
      line = strip_leading(clean_line(line));
      if (blank(line))
        continue;
      if (line[0] == "A") begin
        count = $sscanf(line.substr(1, line.len() - 1), "%h %h", addr, length);
        if (count != 2) begin
          report_error($sformatf("bursts.hex line %0d: expected A ADDR LEN", line_number));
          continue;
        end
        burst.addr = addr;
        burst.awlen = length[7:0];
        burst.first_beat = expected_w_data.size();
        expected_bursts.push_back(burst);
        length_of.push_back(int'(length));
        beats_of.push_back(0);
      end else if (line[0] == "W") begin
        count = $sscanf(line.substr(1, line.len() - 1), "%h %h %h", strobe, data, last_field);
        if (count != 3 || beats_of.size() == 0) begin
          report_error($sformatf("bursts.hex line %0d: expected W STRB DATA LAST after an A line", line_number));
          continue;
        end
        expected_w_strobe.push_back(strobe);
        expected_w_data.push_back(data);
        expected_w_last.push_back(last_field[0]);
        beats_of[beats_of.size() - 1]++;
      end else begin
        report_error($sformatf("bursts.hex line %0d: line starts with neither A nor W", line_number));
      end
    end
    $fclose(fd);

    // LEN is either awlen or the beat count; the beats that follow each A line tell which
    as_awlen = 1;
    as_beats = 1;
    foreach (beats_of[i]) begin
      if (beats_of[i] != length_of[i] + 1)
        as_awlen = 0;
      if (beats_of[i] != length_of[i])
        as_beats = 0;
    end
    if (!as_awlen && as_beats) begin
      foreach (expected_bursts[i])
        expected_bursts[i].awlen = 8'(length_of[i] - 1);
    end else if (!as_awlen) begin
      report_error("bursts.hex: the W beats after an A line disagree with its LEN");
    end
    have_bursts = 1;
  endfunction

  function automatic void load_memory();
    int fd;
    int count;
    int line_number;
    string line;
    logic [63:0] addr;
    logic [7:0] value;
    longint unsigned line_addr;
    int lane;
    logic [511:0] data;
    logic [63:0] mask;
    expected_memory_data.delete();
    expected_memory_mask.delete();
    expected_memory_bytes = 0;
    fd = open_case_file("memory.hex", 1);
    if (fd == 0)
      return;
    line_number = 0;
    while (!$feof(fd)) begin
      line = "";
      count = $fgets(line, fd);
      if (count == 0)
        break;
      line_number++;
      line = clean_line(line);
      if (blank(line))
        continue;
      count = $sscanf(line, "%h %h", addr, value);
      if (count != 2) begin
        report_error($sformatf("memory.hex line %0d: expected ADDR BYTE", line_number));
        continue;
      end
      line_addr = addr & ~64'd63;
      lane = int'(addr[5:0]);
      if (expected_memory_mask.exists(line_addr)) begin
        data = expected_memory_data[line_addr];
        mask = expected_memory_mask[line_addr];
      end else begin
        data = '0;
        mask = '0;
      end
      if (!mask[lane])
        expected_memory_bytes++;
      data[8*lane +: 8] = value;
      mask[lane] = 1'b1;
      expected_memory_data[line_addr] = data;
      expected_memory_mask[line_addr] = mask;
    end
    $fclose(fd);
  endfunction

  function automatic void load_completions();
    int fd;
    int count;
    int line_number;
    string line;
    logic [127:0] record;
    expected_completions.delete();
    fd = open_case_file("completions.hex", 1);
    if (fd == 0)
      return;
    line_number = 0;
    while (!$feof(fd)) begin
      line = "";
      count = $fgets(line, fd);
      if (count == 0)
        break;
      line_number++;
      line = clean_line(line);
      if (blank(line))
        continue;
      count = $sscanf(line, "%h", record);
      if (count != 1) begin
        report_error($sformatf("completions.hex line %0d: expected a 128-bit record", line_number));
        continue;
      end
      expected_completions.push_back(record);
    end
    $fclose(fd);
  endfunction

  function automatic void load_error_ranges();
    int fd;
    int count;
    string line;
    logic [63:0] low;
    logic [63:0] high;
    logic [63:0] bresp;
    logic [63:0] bid;
    error_range_low.delete();
    error_range_high.delete();
    error_range_given.delete();
    error_range_bresp.delete();
    error_range_bid.delete();
    fd = open_case_file("slverr.hex", 0);
    if (fd == 0)
      return;
    while (!$feof(fd)) begin
      line = "";
      count = $fgets(line, fd);
      if (count == 0)
        break;
      line = clean_line(line);
      if (blank(line))
        continue;
      count = $sscanf(line, "%h %h %h %h", low, high, bresp, bid);
      if (count != 4)
        count = $sscanf(line, "%h %h", low, high);
      if (count != 2 && count != 4) begin
        report_error("slverr.hex: expected LO HI, or LO HI BRESP BID");
        continue;
      end
      if (count == 4 && bresp == 0 && bid == 0) begin
        report_error("slverr.hex: a range answered with OKAY and bid 0 is no error");
        continue;
      end
      error_range_low.push_back(low);
      error_range_high.push_back(high);
      error_range_given.push_back(count == 4);
      error_range_bresp.push_back(bresp[1:0]);
      error_range_bid.push_back(bid[3:0]);
    end
    $fclose(fd);
  endfunction

  // PACKETS AND MESSAGE INSTANCES
  // A packet is the run of beats up to tlast; its header is the first beat's tuser.
  function automatic void split_packets();
    packet_t packet;
    int first;
    packets.delete();
    first = 0;
    for (int i = 0; i < stream_beats; i++) begin
      if (beat_last[i] || i == stream_beats - 1) begin
        packet.first = first;
        packet.beats = i - first + 1;
        packet.sop = beat_user[first][0];
        packet.kind = beat_user[first][2:1];
        packet.msg = beat_user[first][7:3];
        packet.datatype = beat_user[first][13:8];
        packet.offset = beat_user[first][32:14];
        packet.length = beat_user[first][45:33];
        packet.instance_id = NO_INSTANCE;
        packets.push_back(packet);
        first = i + 1;
      end
    end
  endfunction

  // SHADOW CONFIGURATION
  // The bench follows the configuration packets in stream order to learn which message
  // owns each host byte. It serves only the ordering checks, not the expected data.
  typedef struct packed {
    logic        valid;
    logic [19:0] blen;
    logic [19:0] c1;
    logic [19:0] c2;
    logic [19:0] c3;
    logic [47:0] s1;
    logic [47:0] j1;
    logic [47:0] j2;
  } shadow_datatype_t;

  typedef struct packed {
    logic        valid;
    logic [19:0] byte_in_block;
    logic [19:0] i1;
    logic [19:0] i2;
    logic [19:0] i3;
    logic [47:0] addr;
  } shadow_snapshot_t;

  shadow_datatype_t shadow_datatype [64];
  shadow_snapshot_t shadow_snapshot [32][32];
  bit               shadow_open [32];
  bit               shadow_ok [32];
  logic [5:0]       shadow_msg_datatype [32];
  longint           shadow_length [32];
  longint           shadow_sent [32];
  logic [31:0]      shadow_instance [32];
  longint unsigned  owner_line;
  logic [511:0]     owner_value;
  bit               owner_cached;

  function automatic void owner_flush();
    if (owner_cached)
      owner_map[owner_line] = owner_value;
    owner_cached = 0;
  endfunction

  function automatic void owner_mark(longint unsigned addr, logic [4:0] msg);
    longint unsigned line_addr;
    logic [7:0] entry;
    int lane;
    line_addr = addr & ~64'd63;
    lane = int'(addr[5:0]);
    if (!owner_cached || owner_line != line_addr) begin
      owner_flush();
      owner_line = line_addr;
      owner_value = owner_map.exists(line_addr) ? owner_map[line_addr] : '0;
      owner_cached = 1;
    end
    entry = owner_value[8*lane +: 8];
    if (!entry[6])
      entry = {2'b01, 1'b0, msg};
    else if (entry[4:0] != msg)
      entry[7] = 1'b1;
    owner_value[8*lane +: 8] = entry;
  endfunction

  function automatic longint signed_48(logic [47:0] value);
    return longint'({{16{value[47]}}, value});
  endfunction

  function automatic void shadow_walk(packet_t packet);
    shadow_datatype_t dt;
    shadow_snapshot_t snap;
    logic [4:0] msg;
    longint remainder;
    longint position;
    longint q0;
    longint q1;
    longint q2;
    longint i1;
    longint i2;
    longint in_block;
    longint addr;
    longint step2;
    longint step3;
    int k;
    msg = packet.msg;
    dt = shadow_datatype[shadow_msg_datatype[msg]];
    if (!dt.valid)
      return;
    k = int'(packet.offset >> 14);
    snap = shadow_snapshot[msg][k];
    if (!snap.valid)
      return;
    remainder = longint'(packet.offset) - 16384 * longint'(k);
    position = longint'(snap.byte_in_block) + remainder;
    q0 = position / longint'(dt.blen);
    in_block = position % longint'(dt.blen);
    i1 = longint'(snap.i1) + q0;
    q1 = i1 / longint'(dt.c1);
    i1 = i1 % longint'(dt.c1);
    i2 = longint'(snap.i2) + q1;
    q2 = i2 / longint'(dt.c2);
    i2 = i2 % longint'(dt.c2);
    addr = longint'(snap.addr) + q0 * signed_48(dt.s1) + q1 * signed_48(dt.j1) + q2 * signed_48(dt.j2);
    step2 = signed_48(dt.s1) + signed_48(dt.j1);
    step3 = step2 + signed_48(dt.j2);
    for (int n = 0; n < int'(packet.length); n++) begin
      owner_mark(longint'(addr + in_block) & 64'hffff_ffff_ffff, msg);
      in_block++;
      if (in_block == longint'(dt.blen)) begin
        in_block = 0;
        if (i1 + 1 < longint'(dt.c1)) begin
          i1++;
          addr += signed_48(dt.s1);
        end else if (i2 + 1 < longint'(dt.c2)) begin
          i1 = 0;
          i2++;
          addr += step2;
        end else begin
          i1 = 0;
          i2 = 0;
          addr += step3;
        end
      end
    end
  endfunction

  function automatic void shadow_configure();
    packet_t packet;
    logic [511:0] data;
    shadow_snapshot_t snap;
    shadow_datatype_t dt;
    logic [4:0] msg;
    logic [5:0] index;
    bit in_use;
    int group;
    int slot;
    longint length;
    owner_map.delete();
    owner_cached = 0;
    instance_msg.delete();
    instance_done.delete();
    for (int i = 0; i < 64; i++)
      shadow_datatype[i] = '0;
    for (int m = 0; m < 32; m++) begin
      shadow_open[m] = 0;
      shadow_ok[m] = 0;
      shadow_msg_datatype[m] = '0;
      shadow_length[m] = 0;
      shadow_sent[m] = 0;
      shadow_instance[m] = NO_INSTANCE;
      message_closed[m] = 0;
      for (int s = 0; s < 32; s++)
        shadow_snapshot[m][s] = '0;
    end

    foreach (packets[p]) begin
      packet = packets[p];
      if (!packet.sop)
        continue;
      msg = packet.msg;
      data = beat_data[packet.first];
      case (packet.kind)
        KIND_DATATYPE: begin
          index = packet.datatype;
          in_use = 0;
          for (int m = 0; m < 32; m++) begin
            if (shadow_open[m] && shadow_msg_datatype[m] == index)
              in_use = 1;
          end
          if (!in_use) begin
            dt.blen = data[19:0];
            dt.c1 = data[39:20];
            dt.c2 = data[59:40];
            dt.c3 = data[79:60];
            dt.s1 = data[127:80];
            dt.j1 = data[175:128];
            dt.j2 = data[223:176];
            dt.valid = dt.blen != 0 && dt.c1 != 0 && dt.c2 != 0 && dt.c3 != 0;
            shadow_datatype[index] = dt;
          end
        end
        KIND_POST: begin
          if (!shadow_open[msg]) begin
            length = longint'(data[25:6]);
            shadow_msg_datatype[msg] = data[5:0];
            shadow_ok[msg] = shadow_datatype[data[5:0]].valid && length >= 1 && length <= 524288;
            shadow_length[msg] = (length >= 1 && length <= 524288) ? length : 0;
            shadow_sent[msg] = 0;
            shadow_open[msg] = shadow_length[msg] != 0;
            for (int s = 0; s < 32; s++)
              shadow_snapshot[msg][s] = '0;
            shadow_instance[msg] = instance_msg.size();
            instance_msg.push_back(msg);
            instance_done.push_back(0);
            packets[p].instance_id = shadow_instance[msg];
          end else begin
            packets[p].instance_id = shadow_instance[msg];
          end
        end
        KIND_SNAPSHOT: begin
          packets[p].instance_id = shadow_instance[msg];
          if (shadow_open[msg] && shadow_ok[msg]) begin
            dt = shadow_datatype[shadow_msg_datatype[msg]];
            for (int n = 0; n < int'(packet.beats); n++) begin
              group = int'(packet.offset[2:0]) + n;
              if (group > 7)
                continue;
              for (int k = 0; k < 4; k++) begin
                slot = 4 * group + k;
                snap.byte_in_block = beat_data[packet.first + n][128*k + 0 +: 20];
                snap.i1 = beat_data[packet.first + n][128*k + 20 +: 20];
                snap.i2 = beat_data[packet.first + n][128*k + 40 +: 20];
                snap.i3 = beat_data[packet.first + n][128*k + 60 +: 20];
                snap.addr = beat_data[packet.first + n][128*k + 80 +: 48];
                snap.valid = 1;
                if (snap.byte_in_block < dt.blen && snap.i1 < dt.c1 && snap.i2 < dt.c2 && snap.i3 < dt.c3)
                  shadow_snapshot[msg][slot] = snap;
                else
                  shadow_ok[msg] = 0;
              end
            end
          end
        end
        default: begin
          packets[p].instance_id = shadow_instance[msg];
          if (shadow_open[msg]) begin
            if (shadow_ok[msg] && packet.length != 0
                && longint'(packet.offset) + longint'(packet.length) <= shadow_length[msg])
              shadow_walk(packet);
            shadow_sent[msg] += longint'(packet.length);
            if (shadow_sent[msg] >= shadow_length[msg])
              shadow_open[msg] = 0;
          end
        end
      endcase
    end
    owner_flush();
  endfunction

  // COMPLETIONS
  function automatic void note_completion(logic [127:0] record);
    logic [4:0] msg;
    msg = record[120:116];
    received_completions.push_back(record);
    message_closed[msg] = 1;
    foreach (instance_msg[i]) begin
      if (instance_msg[i] == msg && !instance_done[i]) begin
        instance_done[i] = 1;
        break;
      end
    end
  endfunction

  function automatic bit packet_instance_done(int index);
    logic [31:0] id;
    id = packets[index].instance_id;
    if (id == NO_INSTANCE)
      return 1;
    return instance_done[id];
  endfunction

  // HOST SIDE STATE
  function automatic void clear_host();
    bursts.delete();
    next_burst = 0;
    next_w_burst = 0;
    next_answer = 0;
    early_w_strobe.delete();
    early_w_data.delete();
    early_w_last.delete();
  endfunction

  function automatic bit host_quiet();
    return bursts.size() == 0 && early_w_data.size() == 0;
  endfunction

  // Index of the first error range that holds the byte, -1 when none.
  function automatic int error_range_of(longint unsigned addr);
    foreach (error_range_low[i]) begin
      if (addr <= longint'(error_range_high[i]) && addr >= longint'(error_range_low[i]))
        return i;
    end
    return -1;
  endfunction

  // CASE LOADING
  function automatic void load_case(string name);
    case_name = name;
    load_stream();
    load_bursts();
    load_memory();
    load_completions();
    load_error_ranges();
    split_packets();
    shadow_configure();
    host_memory_data.delete();
    host_memory_mask.delete();
    received_completions.delete();
    accepted_beat_cycle.delete();
    w_beat_cycle.delete();
    w_beat_bytes.delete();
    aw_count = 0;
    w_count = 0;
    b_count = 0;
    written_bytes = 0;
    clear_host();
  endfunction

endpackage
