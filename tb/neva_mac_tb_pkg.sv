`timescale 1ns/1ps

package neva_mac_tb_pkg;

  // FORMAT CONSTANTS
  localparam int TYPE_CONFIG = 1;
  localparam int TYPE_JOB = 2;
  localparam int TYPE_FAULT = 3;
  localparam int TYPE_ACT = 4;
  localparam int TYPE_WEIGHT = 5;

  localparam int STEPS = 256;
  localparam int ROWS = 4;
  localparam int COLUMNS = 32;
  localparam int TILES = 8;
  localparam int BLOCK_BEATS = 16;
  localparam int COUNT_MAX = 65535;

  localparam longint LARGEST_PSUM = 64'sd8455716864;    // 63 * -128 * -128 * 8192
  localparam longint SMALLEST_PSUM = -64'sd8389656576;  // 63 * 127 * -128 * 8192

  // data patterns
  localparam int DATA_RANDOM = 0;
  localparam int DATA_EXTREME = 1;
  localparam int DATA_CHECKER = 2;
  localparam int DATA_SPARSE = 3;

  // fill packet order
  localparam int ORDER_ALTERNATE = 0;
  localparam int ORDER_RANDOM = 1;
  localparam int ORDER_WEIGHT_FIRST = 2;

  typedef struct packed {
    bit [1:0] mode;
    bit [2:0] tile;
    bit [1:0] row;
    bit [1:0] column;
    bit [4:0] bit_index;
    bit [7:0] step;
    bit [4:0] chunk;
    bit [1:0] block;
  } fault_t;

  typedef struct packed {
    bit [2:0] blocks;
    bit [5:0] chunks;
    bit [3:0] pattern;
    bit send_fault;
    fault_t fault;
  } job_spec_t;

  typedef struct packed {
    int id;
    bit [2:0] blocks;
    bit [5:0] chunks;
    bit [1:0] limit;
    fault_t fault;
  } model_job_t;

  function automatic fault_t fault_at(int mode, int tile, int row, int column, int bit_index, int step,
                                      int chunk, int block);
    fault_t fault;
    fault.mode = 2'(mode);
    fault.tile = 3'(tile);
    fault.row = 2'(row);
    fault.column = 2'(column);
    fault.bit_index = 5'(bit_index);
    fault.step = 8'(step);
    fault.chunk = 5'(chunk);
    fault.block = 2'(block);
    return fault;
  endfunction

  function automatic longint signed34(bit [33:0] value);
    return longint'($signed(value));
  endfunction

  function automatic int signed8(bit [7:0] value);
    return int'($signed(value));
  endfunction

  // Error that inverting one bit adds to a 21-bit two's complement product.
  function automatic longint flip_error(longint product, int bit_index);
    bit [20:0] original;
    bit [20:0] flipped;
    original = product[20:0];
    flipped = original ^ (21'd1 << bit_index);
    return longint'($signed(flipped)) - longint'($signed(original));
  endfunction

  // RANDOM SOURCE
  class random_source;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed == 0 ? 64'h2545f4914f6cdd1d : seed;
    endfunction

    function bit [31:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[63:32] ^ state[31:0];
    endfunction

    function int below(int limit);
      return int'(next() % limit);
    endfunction

    function bit [511:0] beat();
      bit [511:0] value;
      for (int i = 0; i < 16; i++)
        value[32*i +: 32] = next();
      return value;
    endfunction
  endclass

  // REFERENCE MODEL
  // Transaction-level model of the port specification. It takes every fill beat
  // that moves and predicts result beats, replays and err_flag.
  class reference_model;
    bit [255:0] weight_steps[$];
    bit [31:0] act_steps[$];
    model_job_t jobs[$];
    bit [1:0] limit;
    fault_t armed_fault;
    int packet_kind;
    int packet_left;
    int next_job_id;
    int pass_chunk;
    int pass_block;
    bit pass_loaded;
    bit [255:0] pass_weights[STEPS];
    longint psum[4][ROWS][COLUMNS];
    bit [7:0] block_status[4];

    // what the error outputs may show
    int replay_upper;
    int replay_lower;
    bit flag_upper;
    bit flag_lower;
    bit cleared_flag;
    bit cleared_count;

    // expected result beats, oldest first
    bit [279:0] expect_beat[$];
    int expect_job[$];
    int expect_index[$];
    int expect_replays[$];
    bit expect_flag[$];

    // corner cases reached
    longint largest_seen;
    longint smallest_seen;
    int plus63_seen;
    int minus63_seen;
    int kept_flags;
    int total_replays;

    function new();
      largest_seen = 0;
      smallest_seen = 0;
      plus63_seen = 0;
      minus63_seen = 0;
      kept_flags = 0;
      total_replays = 0;
      reset();
    endfunction

    function void clear_psums();
      for (int b = 0; b < 4; b++) begin
        block_status[b] = 0;
        for (int r = 0; r < ROWS; r++)
          for (int n = 0; n < COLUMNS; n++)
            psum[b][r][n] = 0;
      end
    endfunction

    function void reset();
      weight_steps.delete();
      act_steps.delete();
      jobs.delete();
      expect_beat.delete();
      expect_job.delete();
      expect_index.delete();
      expect_replays.delete();
      expect_flag.delete();
      limit = 1;
      armed_fault = '0;
      packet_kind = 0;
      packet_left = 0;
      next_job_id = 0;
      pass_chunk = 0;
      pass_block = 0;
      pass_loaded = 0;
      replay_upper = 0;
      replay_lower = 0;
      flag_upper = 0;
      flag_lower = 0;
      cleared_flag = 0;
      cleared_count = 0;
      clear_psums();
    endfunction

    function bit busy();
      return jobs.size() > 0 || expect_beat.size() > 0 || packet_left > 0;
    endfunction

    function bit [279:0] result_beat(int block, int index);
      bit [279:0] beat;
      int row;
      row = 3 - index % 4;
      for (int t = 0; t < TILES; t++)
        beat[34*t +: 34] = psum[block][row][4*t + index/4][33:0];
      beat[279:272] = block_status[block];
      return beat;
    endfunction

    function void block_chunk(model_job_t job);
      bit [31:0] words[STEPS];
      longint sums[ROWS][COLUMNS];
      longint value;
      longint error;
      bit [7:0] flags;
      bit hit;
      bit active;
      int fault_row;
      int fault_column;
      int runs;

      for (int s = 0; s < STEPS; s++)
        words[s] = act_steps.pop_front();
      for (int r = 0; r < ROWS; r++)
        for (int n = 0; n < COLUMNS; n++)
          sums[r][n] = 0;
      for (int s = 0; s < STEPS; s++)
        for (int r = 0; r < ROWS; r++) begin
          int a;
          a = signed8(words[s][8*r +: 8]);
          if (a != 0)
            for (int n = 0; n < COLUMNS; n++)
              sums[r][n] += longint'(a * signed8(pass_weights[s][8*n +: 8]));
        end

      // fault of this block-chunk
      fault_row = int'(job.fault.row);
      fault_column = 4 * int'(job.fault.tile) + int'(job.fault.column);
      hit = 0;
      error = 0;
      if (job.fault.mode != 0 && int'(job.fault.block) == pass_block) begin
        if (job.fault.mode == 3)
          hit = pass_chunk >= int'(job.fault.chunk);
        else
          hit = pass_chunk == int'(job.fault.chunk);
      end
      if (hit) begin
        longint product;
        product = longint'(63 * signed8(words[job.fault.step][8*fault_row +: 8])
                           * signed8(pass_weights[job.fault.step][8*fault_column +: 8]));
        error = flip_error(product, int'(job.fault.bit_index));
      end

      // runs until clean or out of replays
      runs = 0;
      forever begin
        active = hit && (job.fault.mode != 1 || runs == 0);
        flags = 0;
        for (int r = 0; r < ROWS; r++)
          for (int n = 0; n < COLUMNS; n++) begin
            value = psum[pass_block][r][n] + 63 * sums[r][n];
            if (active && r == fault_row && n == fault_column)
              value += error;
            if (value % 63 != 0)
              flags[n/4] = 1;
          end
        if (flags == 0 || runs >= int'(job.limit))
          break;
        runs++;
        total_replays++;
        if (replay_upper < COUNT_MAX)
          replay_upper++;
      end

      // keep the last run
      for (int r = 0; r < ROWS; r++)
        for (int n = 0; n < COLUMNS; n++) begin
          value = psum[pass_block][r][n] + 63 * sums[r][n];
          if (active && r == fault_row && n == fault_column)
            value += error;
          psum[pass_block][r][n] = value;
          if (value > largest_seen)
            largest_seen = value;
          if (value < smallest_seen)
            smallest_seen = value;
          if (value == 63)
            plus63_seen++;
          if (value == -63)
            minus63_seen++;
        end
      if (flags != 0) begin
        block_status[pass_block] |= flags;
        flag_upper = 1;
        kept_flags++;
      end

      if (pass_chunk == int'(job.chunks) - 1)
        for (int i = 0; i < BLOCK_BEATS; i++) begin
          expect_beat.push_back(result_beat(pass_block, i));
          expect_job.push_back(job.id);
          expect_index.push_back(BLOCK_BEATS * pass_block + i);
          expect_replays.push_back(replay_upper);
          expect_flag.push_back(flag_upper);
        end
    endfunction

    // Block-chunks are computed as soon as their banks are complete, which is
    // never later than the design can compute them.
    function void advance();
      while (jobs.size() > 0) begin
        if (!pass_loaded) begin
          if (weight_steps.size() < STEPS)
            return;
          for (int s = 0; s < STEPS; s++)
            pass_weights[s] = weight_steps.pop_front();
          pass_loaded = 1;
        end
        if (act_steps.size() < STEPS)
          return;
        block_chunk(jobs[0]);
        pass_block++;
        if (pass_block == int'(jobs[0].blocks)) begin
          pass_block = 0;
          pass_chunk++;
          pass_loaded = 0;
        end
        if (pass_chunk == int'(jobs[0].chunks)) begin
          pass_chunk = 0;
          void'(jobs.pop_front());
          clear_psums();
        end
      end
    endfunction

    function void accept(bit [511:0] beat);
      if (packet_left > 0) begin
        if (packet_kind == TYPE_ACT) begin
          for (int j = 0; j < 16; j++)
            act_steps.push_back(beat[32*j +: 32]);
        end else begin
          weight_steps.push_back(beat[255:0]);
          weight_steps.push_back(beat[511:256]);
        end
        packet_left--;
        advance();
        return;
      end

      case (int'(beat[3:0]))
        TYPE_CONFIG: begin
          limit = beat[9:8];
          if (beat[12]) begin
            flag_upper = 0;
            flag_lower = 0;
            cleared_flag = 1;
          end
          if (beat[13]) begin
            replay_upper = 0;
            replay_lower = 0;
            cleared_count = 1;
          end
        end
        TYPE_JOB: begin
          model_job_t job;
          job.id = next_job_id;
          job.blocks = 3'(beat[9:8]) + 3'd1;
          job.chunks = 6'(beat[20:16]) + 6'd1;
          job.limit = limit;
          job.fault = armed_fault;
          jobs.push_back(job);
          armed_fault = '0;
          next_job_id++;
        end
        TYPE_FAULT: begin
          armed_fault.tile = beat[10:8];
          armed_fault.row = beat[13:12];
          armed_fault.column = beat[15:14];
          armed_fault.bit_index = beat[20:16];
          armed_fault.step = beat[31:24];
          armed_fault.chunk = beat[36:32];
          armed_fault.block = beat[41:40];
          armed_fault.mode = beat[49:48];
        end
        TYPE_ACT: begin
          packet_kind = TYPE_ACT;
          packet_left = 1;
        end
        TYPE_WEIGHT: begin
          packet_kind = TYPE_WEIGHT;
          packet_left = int'(beat[6:4]) + 1;
        end
        default: ;
      endcase
      advance();
    endfunction

    // Once the last beat of a block has moved, its replays and kept flags are final.
    function void take_result();
      if (expect_index[0] % BLOCK_BEATS == BLOCK_BEATS - 1) begin
        replay_lower = expect_replays[0];
        flag_lower = flag_lower || expect_flag[0];
      end
      void'(expect_beat.pop_front());
      void'(expect_job.pop_front());
      void'(expect_index.pop_front());
      void'(expect_replays.pop_front());
      void'(expect_flag.pop_front());
    endfunction
  endclass

  // RESULT CHECKS
  // First problem of one block of result beats, by status and residue, or an
  // empty string. The field of the fault (tile, beat) may hold any value, and
  // must show the fault when asked. Verilator inlines every call of a task with
  // its loops unrolled, so this stays out of line.
  function automatic string block_problem(bit [279:0] beats[BLOCK_BEATS], bit [7:0] status, int fault_tile,
                                          int fault_beat, bit fault_shows);
    /*verilator no_inline_task*/
    for (int i = 0; i < BLOCK_BEATS; i++) begin
      if (beats[i][279:272] != status)
        return $sformatf("beat %0d status %b, expected %b", i, beats[i][279:272], status);
      for (int t = 0; t < TILES; t++) begin
        bit residue_zero;
        residue_zero = signed34(beats[i][34*t +: 34]) % 63 == 0;
        if (t == fault_tile && i == fault_beat) begin
          if (fault_shows && residue_zero)
            return $sformatf("beat %0d tile %0d is a multiple of 63, the fault is not in it", i, t);
        end else if (!residue_zero) begin
          return $sformatf("beat %0d tile %0d psum %0d is not a multiple of 63", i, t,
                           signed34(beats[i][34*t +: 34]));
        end
      end
    end
    return "";
  endfunction

  // SOURCE RULES
  // Follows a fill stream as the source sends it and keeps the first break of
  // source rules 1, 3 and 5. Rule 2 has no address to check, and rule 4 only
  // costs throughput.
  class source_rules;
    int pass_blocks[$];
    int pass_last_act[$];
    int act_pass[$];
    int job_last_pass[$];
    int job_last_act[$];
    int weight_beats;
    int act_packets;
    int payload_left;
    int broken_rule;
    string broken_note;

    function new();
      reset();
    endfunction

    function void reset();
      pass_blocks.delete();
      pass_last_act.delete();
      act_pass.delete();
      job_last_pass.delete();
      job_last_act.delete();
      weight_beats = 0;
      act_packets = 0;
      payload_left = 0;
      broken_rule = 0;
      broken_note = "";
    endfunction

    function void breaks(int rule, string note);
      if (broken_rule != 0)
        return;
      broken_rule = rule;
      broken_note = note;
    endfunction

    function void feed(bit [511:0] beat);
      int kind;
      if (payload_left > 0) begin
        payload_left--;
        return;
      end
      kind = int'(beat[3:0]);

      if (kind == TYPE_JOB) begin
        int job;
        int blocks;
        int chunks;
        job = job_last_pass.size();
        if (job >= 2 && (weight_beats < 128 * (job_last_pass[job - 2] + 1)
                         || act_packets < 16 * (job_last_act[job - 2] + 1)))
          breaks(5, $sformatf("JOB header of job %0d ahead of the last data of job %0d", job, job - 2));
        blocks = int'(beat[9:8]) + 1;
        chunks = int'(beat[20:16]) + 1;
        for (int k = 0; k < chunks; k++) begin
          for (int b = 0; b < blocks; b++)
            act_pass.push_back(pass_blocks.size());
          pass_blocks.push_back(blocks);
          pass_last_act.push_back(act_pass.size() - 1);
        end
        job_last_pass.push_back(pass_blocks.size() - 1);
        job_last_act.push_back(act_pass.size() - 1);
      end

      if (kind == TYPE_WEIGHT) begin
        int chunk;
        int length;
        chunk = weight_beats / 128;
        length = int'(beat[6:4]) + 1;
        if (chunk >= pass_blocks.size())
          breaks(1, $sformatf("WEIGHT packet of chunk %0d ahead of its JOB header", chunk));
        else if (chunk >= 2 && act_packets < 16 * (pass_last_act[chunk - 2] + 1))
          breaks(3, $sformatf("WEIGHT packet of chunk %0d ahead of the last ACT packet of pass %0d", chunk,
                              chunk - 2));
        weight_beats += length;
        payload_left = length;
      end

      if (kind == TYPE_ACT) begin
        int chunk;
        chunk = act_packets / 16;
        if (chunk >= act_pass.size())
          breaks(1, $sformatf("ACT packet of activation chunk %0d ahead of its JOB header", chunk));
        else if (chunk >= 2 && weight_beats < 128 * (act_pass[chunk - 2] + 1))
          breaks(3, $sformatf("ACT packet of activation chunk %0d ahead of the last WEIGHT packet of pass %0d",
                              chunk, act_pass[chunk - 2]));
        act_packets++;
        payload_left = 1;
      end
    endfunction
  endclass

  // STREAM BUILDER
  class stream_builder;
    random_source random;
    source_rules rules;
    job_spec_t jobs[$];
    bit [511:0] beats[$];
    int consumed;                     // beats taken or flushed, so beats[0] is beat number consumed
    int quiet_step;                   // step whose activations put_act_packet sets to 0, -1 for none
    bit header_noise;
    int garbage_rate;
    bit order_broken;

    function new(bit [63:0] seed);
      random = new(seed);
      rules = new();
      consumed = 0;
      quiet_step = -1;
      header_noise = 0;
      garbage_rate = 0;
      order_broken = 0;
    endfunction

    // stream position of the next beat put
    function int position();
      return consumed + beats.size();
    endfunction

    function void put(bit [511:0] beat);
      beats.push_back(beat);
      rules.feed(beat);
    endfunction

    function void take();
      void'(beats.pop_front());
      consumed++;
    endfunction

    // A reset starts a new stream.
    function void flush();
      consumed += beats.size();
      beats.delete();
      rules.reset();
    endfunction

    function void add_job(int blocks, int chunks, int pattern);
      job_spec_t spec;
      spec = '0;
      spec.blocks = 3'(blocks);
      spec.chunks = 6'(chunks);
      spec.pattern = 4'(pattern);
      jobs.push_back(spec);
    endfunction

    function void add_faulty_job(int blocks, int chunks, int pattern, fault_t fault);
      add_job(blocks, chunks, pattern);
      jobs[jobs.size() - 1].send_fault = 1;
      jobs[jobs.size() - 1].fault = fault;
    endfunction

    function bit [511:0] header(int kind, int payload_beats);
      bit [511:0] beat;
      beat = header_noise ? random.beat() : '0;
      beat[3:0] = 4'(kind);
      beat[6:4] = kind == TYPE_WEIGHT ? 3'(payload_beats - 1) : 3'd0;
      return beat;
    endfunction

    function bit [511:0] config_header(bit [1:0] limit, bit clear_flag, bit clear_count);
      bit [511:0] beat;
      beat = header(TYPE_CONFIG, 1);
      beat[9:8] = limit;
      beat[12] = clear_flag;
      beat[13] = clear_count;
      return beat;
    endfunction

    function bit [511:0] fault_header(fault_t fault);
      bit [511:0] beat;
      beat = header(TYPE_FAULT, 1);
      beat[10:8] = fault.tile;
      beat[13:12] = fault.row;
      beat[15:14] = fault.column;
      beat[20:16] = fault.bit_index;
      beat[31:24] = fault.step;
      beat[36:32] = fault.chunk;
      beat[41:40] = fault.block;
      beat[49:48] = fault.mode;
      return beat;
    endfunction

    function bit [511:0] job_header(int blocks, int chunks);
      bit [511:0] beat;
      beat = header(TYPE_JOB, 1);
      beat[9:8] = 2'(blocks - 1);
      beat[20:16] = 5'(chunks - 1);
      return beat;
    endfunction

    // Types 0 and 6 to 15 have no payload and are dropped.
    function bit [511:0] garbage_header();
      bit [511:0] beat;
      int kind;
      kind = random.below(11);
      beat = random.beat();
      beat[3:0] = kind == 0 ? 4'd0 : 4'(kind + 5);
      beat[6:4] = 0;
      return beat;
    endfunction

    function bit [7:0] act_value(int pattern, int chunk, int step, int row);
      case (pattern)
        DATA_EXTREME: begin
          if (row == 0)
            return 8'h80;
          if (row == 1)
            return 8'h7f;
          if (row == 2)
            return 8'h00;
          return 8'(random.next());
        end
        DATA_CHECKER: begin
          // one step with products of exactly +63 and -63
          if (chunk != 0 || step != 0)
            return 8'h00;
          case (row)
            0: return 8'h80;
            1: return 8'h7f;
            2: return 8'h01;
            default: return 8'hff;
          endcase
        end
        DATA_SPARSE: return random.below(4) == 0 ? 8'(random.next()) : 8'h00;
        default: return 8'(random.next());
      endcase
    endfunction

    function bit [7:0] weight_value(int pattern, int chunk, int step, int column);
      case (pattern)
        DATA_EXTREME: begin
          if (column < 16)
            return column % 2 == 0 ? 8'h80 : 8'h7f;
          return 8'(random.next());
        end
        DATA_CHECKER: begin
          if (chunk != 0 || step != 0)
            return 8'h00;
          if (column == 5)
            return 8'hff;
          if (column == 6)
            return 8'h01;
          return 8'(random.next());
        end
        DATA_SPARSE: return random.below(4) == 0 ? 8'(random.next()) : 8'h00;
        default: return 8'(random.next());
      endcase
    endfunction

    function bit [511:0] act_beat(int pattern, int chunk, int beat_number);
      bit [511:0] beat;
      for (int j = 0; j < 16; j++)
        for (int r = 0; r < ROWS; r++)
          beat[32*j + 8*r +: 8] = act_value(pattern, chunk, 16*beat_number + j, r);
      return beat;
    endfunction

    function bit [511:0] weight_beat(int pattern, int chunk, int beat_number);
      bit [511:0] beat;
      for (int half = 0; half < 2; half++)
        for (int n = 0; n < COLUMNS; n++)
          beat[256*half + 8*n +: 8] = weight_value(pattern, chunk, 2*beat_number + half, n);
      return beat;
    endfunction

    // Packets are merged so that the source keeps the ordering rules of the fill
    // port: weight chunk j+2 waits for every ACT packet of pass j, and activation
    // chunk i+2 waits for the last WEIGHT packet of the pass of chunk i.
    function void build(bit with_config, bit [1:0] limit, bit clear_flag, bit clear_count, int order,
                        bit full_weight_packets);
      bit [511:0] act_payload[$];
      bit [511:0] weight_payload[$];
      int act_chunk_of[$];
      int weight_packet_chunk[$];
      int weight_packet_length[$];
      int pass_of_act[$];
      int last_act_of_pass[$];
      int job_of_act[$];
      int job_of_pass[$];
      int act_chunk;
      int pass;
      int act_index;
      int weight_index;
      int payload_index;
      int announced;
      int acts_done;
      int weights_done;
      bit last_was_act;

      // payload of every chunk, in order of use
      act_chunk = 0;
      pass = 0;
      foreach (jobs[n]) begin
        for (int k = 0; k < int'(jobs[n].chunks); k++) begin
          int left;
          for (int m = 0; m < 128; m++)
            weight_payload.push_back(weight_beat(int'(jobs[n].pattern), k, m));
          left = 128;
          while (left > 0) begin
            int length;
            length = full_weight_packets ? 8 : 1 + random.below(8);
            if (length > left)
              length = left;
            weight_packet_chunk.push_back(pass);
            weight_packet_length.push_back(length);
            left -= length;
          end
          job_of_pass.push_back(n);
          for (int b = 0; b < int'(jobs[n].blocks); b++) begin
            for (int m = 0; m < 16; m++) begin
              act_payload.push_back(act_beat(int'(jobs[n].pattern), k, m));
              act_chunk_of.push_back(act_chunk);
            end
            pass_of_act.push_back(pass);
            job_of_act.push_back(n);
            act_chunk++;
          end
          last_act_of_pass.push_back(act_chunk - 1);
          pass++;
        end
      end

      if (with_config)
        put(config_header(limit, clear_flag, clear_count));

      // merge
      act_index = 0;
      weight_index = 0;
      payload_index = 0;
      announced = 0;
      acts_done = 0;
      weights_done = 0;
      last_was_act = 0;
      while (act_index < act_payload.size() || weight_index < weight_packet_chunk.size()) begin
        bit can_act;
        bit can_weight;
        bit pick_act;
        int job;
        can_act = 0;
        can_weight = 0;
        if (act_index < act_payload.size()) begin
          int chunk;
          chunk = act_chunk_of[act_index];
          can_act = chunk < 2 || weights_done > pass_of_act[chunk - 2];
        end
        if (weight_index < weight_packet_chunk.size()) begin
          int chunk;
          chunk = weight_packet_chunk[weight_index];
          can_weight = chunk < 2 || acts_done > last_act_of_pass[chunk - 2];
        end
        if (!can_act && !can_weight) begin
          order_broken = 1;
          break;
        end
        case (order)
          ORDER_ALTERNATE: pick_act = !last_was_act;
          ORDER_RANDOM: pick_act = random.below(2) == 1;
          default: pick_act = 0;
        endcase
        if (pick_act && !can_act)
          pick_act = 0;
        if (!pick_act && !can_weight)
          pick_act = 1;

        // control packets of a job go just ahead of its first data
        job = pick_act ? job_of_act[act_chunk_of[act_index]] : job_of_pass[weight_packet_chunk[weight_index]];
        while (announced <= job) begin
          if (jobs[announced].send_fault)
            put(fault_header(jobs[announced].fault));
          put(job_header(int'(jobs[announced].blocks), int'(jobs[announced].chunks)));
          announced++;
        end

        if (pick_act) begin
          put(header(TYPE_ACT, 1));
          put(act_payload[act_index]);
          act_index++;
          if (act_index == act_payload.size() || act_chunk_of[act_index] != act_chunk_of[act_index - 1])
            acts_done = act_chunk_of[act_index - 1] + 1;
        end else begin
          int length;
          length = weight_packet_length[weight_index];
          put(header(TYPE_WEIGHT, length));
          for (int m = 0; m < length; m++)
            put(weight_payload[payload_index + m]);
          payload_index += length;
          weight_index++;
          if (weight_index == weight_packet_chunk.size()
              || weight_packet_chunk[weight_index] != weight_packet_chunk[weight_index - 1])
            weights_done = weight_packet_chunk[weight_index - 1] + 1;
        end
        last_was_act = pick_act;

        if (garbage_rate > 0 && random.below(100) < garbage_rate)
          put(garbage_header());
      end
      jobs.delete();
    endfunction

    // DIRECTED PACKETS
    function void put_config(bit [1:0] limit, bit clear_flag, bit clear_count);
      put(config_header(limit, clear_flag, clear_count));
    endfunction

    function void put_fault(fault_t fault);
      put(fault_header(fault));
    endfunction

    function void put_job(int blocks, int chunks);
      put(job_header(blocks, chunks));
    endfunction

    function void put_act_packet(int chunk, int beat_number);
      bit [511:0] beat;
      beat = act_beat(DATA_RANDOM, chunk, beat_number);
      if (quiet_step >= 0 && quiet_step / 16 == beat_number)
        beat[32 * (quiet_step % 16) +: 32] = 0;
      put(header(TYPE_ACT, 1));
      put(beat);
    endfunction

    function void put_weight_packet(int chunk, int first_beat, int length);
      put(header(TYPE_WEIGHT, length));
      for (int m = 0; m < length; m++)
        put(weight_beat(DATA_RANDOM, chunk, first_beat + m));
    endfunction

    function void put_acts(int chunk);
      for (int m = 0; m < 16; m++)
        put_act_packet(chunk, m);
    endfunction

    function void put_weights(int chunk);
      for (int m = 0; m < 16; m++)
        put_weight_packet(chunk, 8 * m, 8);
    endfunction

    // one ACT packet for each 8 weight beats, as source rule 4 asks
    function void put_pass(int chunk);
      for (int m = 0; m < 16; m++) begin
        put_act_packet(chunk, m);
        put_weight_packet(chunk, 8 * m, 8);
      end
    endfunction
  endclass

endpackage
