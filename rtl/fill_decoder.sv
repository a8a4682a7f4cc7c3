// Fill-port packet decoder with staging beats, configuration and job queue.
module fill_decoder (
  input  logic         clk,
  input  logic         rst,
  input  logic         ports_off,
  input  logic         scan_en,

  // FILL PORT
  input  logic         fill_valid,
  input  logic [511:0] fill_data,
  output logic         fill_ready,

  // CONFIGURATION
  output logic [1:0]   replay_limit,
  output logic         clear_flag,
  output logic         clear_count,

  // JOB QUEUE
  output logic         job_valid,
  output logic [1:0]   job_blocks,        // B - 1
  output logic [4:0]   job_chunks,        // C - 1
  output logic [1:0]   job_fault_mode,
  output logic [2:0]   job_fault_tile,
  output logic [1:0]   job_fault_row,
  output logic [1:0]   job_fault_col,
  output logic [4:0]   job_fault_bit,
  output logic [7:0]   job_fault_step,
  output logic [4:0]   job_fault_chunk,
  output logic [1:0]   job_fault_block,
  input  logic         job_pop,

  // ACTIVATION BANKS
  output logic         act_write_en,
  output logic         act_write_bank,
  output logic [7:0]   act_write_addr,
  output logic [31:0]  act_write_data,
  output logic [1:0]   act_full,
  input  logic [1:0]   act_release,

  // WEIGHT BANKS
  output logic         weight_write_en,
  output logic         weight_write_bank,
  output logic [7:0]   weight_write_addr,
  output logic [255:0] weight_write_data,
  output logic [1:0]   weight_full,
  input  logic [1:0]   weight_release
);

  localparam logic [3:0] TYPE_CONFIG = 4'd1;
  localparam logic [3:0] TYPE_JOB    = 4'd2;
  localparam logic [3:0] TYPE_FAULT  = 4'd3;
  localparam logic [3:0] TYPE_ACT    = 4'd4;
  localparam logic [3:0] TYPE_WEIGHT = 4'd5;

  localparam logic [1:0] EXPECT_HEADER = 2'd0;
  localparam logic [1:0] EXPECT_ACT    = 2'd1;
  localparam logic [1:0] EXPECT_WEIGHT = 2'd2;

  // PACKET STATE
  logic       take;
  logic       take_header;
  logic       take_act;
  logic       take_weight;
  logic [3:0] port_type;
  logic [1:0] expect_beat;
  logic [1:0] expect_next;
  logic [2:0] weight_left;               // payload beats still to come, minus 1

  assign take = fill_valid & fill_ready;
  assign take_header = take && expect_beat == EXPECT_HEADER;
  assign take_act = take && expect_beat == EXPECT_ACT;
  assign take_weight = take && expect_beat == EXPECT_WEIGHT;
  assign port_type = fill_data[3:0];

  always_comb begin
    expect_next = expect_beat;
    if (take_header) begin
      if (port_type == TYPE_ACT)
        expect_next = EXPECT_ACT;
      else if (port_type == TYPE_WEIGHT)
        expect_next = EXPECT_WEIGHT;
    end else if (take_act) begin
      expect_next = EXPECT_HEADER;
    end else if (take_weight && weight_left == 3'd0) begin
      expect_next = EXPECT_HEADER;
    end
  end

  always_ff @(posedge clk)
    if (rst) begin
      expect_beat <= EXPECT_HEADER;
      weight_left <= '0;
    end else begin
      expect_beat <= expect_next;
      if (take_header)
        weight_left <= fill_data[6:4];
      else if (take_weight)
        weight_left <= weight_left - 3'd1;
    end

  // HEADER REGISTER
  // Only the bits that some header type uses are kept.
  logic       header_clk;
  logic       header_valid;
  logic [3:0] header_type;
  logic [2:0] header_low;                // bits 10:8
  logic [3:0] header_mid;                // bits 15:12
  logic [4:0] header_bit;                // bits 20:16
  logic [7:0] header_step;               // bits 31:24
  logic [4:0] header_chunk;              // bits 36:32
  logic [1:0] header_block;              // bits 41:40
  logic [1:0] header_mode;               // bits 49:48

  clock_gate u_header_gate (
    .clk      (clk),
    .enable   (take_header),
    .scan_en  (scan_en),
    .gated_clk(header_clk)
  );

  always_ff @(posedge header_clk) begin
    header_type <= port_type;
    header_low <= fill_data[10:8];
    header_mid <= fill_data[15:12];
    header_bit <= fill_data[20:16];
    header_step <= fill_data[31:24];
    header_chunk <= fill_data[36:32];
    header_block <= fill_data[41:40];
    header_mode <= fill_data[49:48];
  end

  // HEADER DECODE
  logic config_now;
  logic fault_now;
  logic job_now;
  logic job_push;
  logic header_done;
  logic port_needs_decode;

  assign config_now = header_valid && header_type == TYPE_CONFIG;
  assign fault_now = header_valid && header_type == TYPE_FAULT;
  assign job_now = header_valid && header_type == TYPE_JOB;
  assign header_done = config_now | fault_now | job_push;
  assign port_needs_decode = port_type == TYPE_CONFIG || port_type == TYPE_JOB || port_type == TYPE_FAULT;

  always_ff @(posedge clk)
    if (rst)
      header_valid <= 1'b0;
    else if (take_header)
      header_valid <= port_needs_decode;
    else if (header_done)
      header_valid <= 1'b0;

  // CONFIGURATION
  // The clears leave combinationally, so they act at the edge that ends the cycle after the header was taken.
  assign clear_flag = config_now & header_mid[0];
  assign clear_count = config_now & header_mid[1];

  always_ff @(posedge clk)
    if (rst)
      replay_limit <= 2'd1;
    else if (config_now)
      replay_limit <= header_low[1:0];

  // ARMED FAULT
  logic [1:0] armed_mode;
  logic [2:0] armed_tile;
  logic [1:0] armed_row;
  logic [1:0] armed_col;
  logic [4:0] armed_bit;
  logic [7:0] armed_step;
  logic [4:0] armed_chunk;
  logic [1:0] armed_block;

  always_ff @(posedge clk)
    if (rst)
      armed_mode <= 2'd0;
    else if (fault_now)
      armed_mode <= header_mode;
    else if (job_push)
      armed_mode <= 2'd0;

  always_ff @(posedge clk)
    if (fault_now) begin
      armed_tile <= header_low;
      armed_row <= header_mid[1:0];
      armed_col <= header_mid[3:2];
      armed_bit <= header_bit;
      armed_step <= header_step;
      armed_chunk <= header_chunk;
      armed_block <= header_block;
    end

  // JOB QUEUE
  // Two entries: the running job and one waiting job.
  logic [1:0] queue_count;
  logic       queue_head;
  logic       queue_tail;
  logic [1:0] queue_count_next;
  logic [1:0] queue_blocks [2];
  logic [4:0] queue_chunks [2];
  logic [1:0] queue_mode [2];
  logic [2:0] queue_tile [2];
  logic [1:0] queue_row [2];
  logic [1:0] queue_col [2];
  logic [4:0] queue_bit [2];
  logic [7:0] queue_step [2];
  logic [4:0] queue_chunk [2];
  logic [1:0] queue_block [2];

  assign job_push = job_now && queue_count != 2'd2;
  assign queue_tail = queue_head ^ queue_count[0];
  assign queue_count_next = queue_count + 2'(job_push) - 2'(job_pop);

  always_ff @(posedge clk)
    if (rst) begin
      queue_count <= '0;
      queue_head <= 1'b0;
    end else begin
      queue_count <= queue_count_next;
      if (job_pop)
        queue_head <= !queue_head;
    end

  always_ff @(posedge clk)
    if (job_push) begin
      queue_blocks[queue_tail] <= header_low[1:0];
      queue_chunks[queue_tail] <= header_bit;
      queue_mode[queue_tail] <= armed_mode;
      queue_tile[queue_tail] <= armed_tile;
      queue_row[queue_tail] <= armed_row;
      queue_col[queue_tail] <= armed_col;
      queue_bit[queue_tail] <= armed_bit;
      queue_step[queue_tail] <= armed_step;
      queue_chunk[queue_tail] <= armed_chunk;
      queue_block[queue_tail] <= armed_block;
    end

  assign job_valid = queue_count != 2'd0;
  assign job_blocks = queue_blocks[queue_head];
  assign job_chunks = queue_chunks[queue_head];
  assign job_fault_mode = queue_mode[queue_head];
  assign job_fault_tile = queue_tile[queue_head];
  assign job_fault_row = queue_row[queue_head];
  assign job_fault_col = queue_col[queue_head];
  assign job_fault_bit = queue_bit[queue_head];
  assign job_fault_step = queue_step[queue_head];
  assign job_fault_chunk = queue_chunk[queue_head];
  assign job_fault_block = queue_block[queue_head];

  // ACTIVATION STAGING
  logic         act_clk;
  logic [511:0] act_stage;
  logic         act_stage_valid;
  logic [3:0]   act_word;                // step within the staged beat
  logic [3:0]   act_beat;                // beat within the chunk
  logic         act_last_word;
  logic         act_stage_valid_next;
  logic [3:0]   act_word_next;
  logic         act_bank_next;
  logic [1:0]   act_full_next;
  logic [1:0]   act_complete;
  logic         act_free_next;

  clock_gate u_act_gate (
    .clk      (clk),
    .enable   (take_act),
    .scan_en  (scan_en),
    .gated_clk(act_clk)
  );

  always_ff @(posedge act_clk)
    act_stage <= fill_data;

  assign act_write_en = act_stage_valid & !act_full[act_write_bank];
  assign act_write_addr = {act_beat, act_word};
  assign act_write_data = act_stage[32*act_word +: 32];
  assign act_last_word = act_write_en && act_word == 4'd15;
  assign act_complete = (act_last_word && act_beat == 4'd15) ? 2'b01 << act_write_bank : 2'b00;

  assign act_stage_valid_next = take_act | (act_stage_valid & !act_last_word);
  assign act_word_next = act_word + 4'(act_write_en);
  assign act_bank_next = act_write_bank ^ (|act_complete);
  assign act_full_next = (act_full & ~act_release) | act_complete;

  // The staging register can take a beat at the edge where its last word is written.
  assign act_free_next = !act_stage_valid_next || (act_word_next == 4'd15 && !act_full_next[act_bank_next]);

  always_ff @(posedge clk)
    if (rst) begin
      act_stage_valid <= 1'b0;
      act_word <= '0;
      act_beat <= '0;
      act_write_bank <= 1'b0;
      act_full <= '0;
    end else begin
      act_stage_valid <= act_stage_valid_next;
      act_word <= act_word_next;
      if (act_last_word)
        act_beat <= act_beat + 4'd1;
      act_write_bank <= act_bank_next;
      act_full <= act_full_next;
    end

  // WEIGHT STAGING
  // Two beats, so that weight writes go on while an ACT packet and a WEIGHT header pass the port.
  logic [1:0]   weight_clk;
  logic [511:0] weight_stage [2];
  logic [1:0]   weight_stage_valid;
  logic         weight_load_ptr;
  logic         weight_read_ptr;
  logic         weight_half;             // second step of the beat
  logic [6:0]   weight_beat;             // beat within the chunk
  logic         weight_last_half;
  logic [1:0]   weight_complete;
  logic [1:0]   weight_loaded;
  logic [1:0]   weight_emptied;
  logic [1:0]   weight_valid_next;
  logic         weight_load_ptr_next;
  logic         weight_half_next;
  logic         weight_bank_next;
  logic [1:0]   weight_full_next;
  logic         weight_free_next;

  for (genvar entry = 0; entry < 2; entry++) begin : g_weight_stage
    clock_gate u_weight_gate (
      .clk      (clk),
      .enable   (weight_loaded[entry]),
      .scan_en  (scan_en),
      .gated_clk(weight_clk[entry])
    );

    logic [511:0] stage;

    always_ff @(posedge weight_clk[entry])
      stage <= fill_data;

    assign weight_stage[entry] = stage;
  end

  assign weight_write_en = weight_stage_valid[weight_read_ptr] & !weight_full[weight_write_bank];
  assign weight_write_addr = {weight_beat, weight_half};
  assign weight_write_data = weight_half ? weight_stage[weight_read_ptr][511:256] : weight_stage[weight_read_ptr][255:0];
  assign weight_last_half = weight_write_en & weight_half;
  assign weight_complete = (weight_last_half && weight_beat == 7'd127) ? 2'b01 << weight_write_bank : 2'b00;

  assign weight_loaded = take_weight ? 2'b01 << weight_load_ptr : 2'b00;
  assign weight_emptied = weight_last_half ? 2'b01 << weight_read_ptr : 2'b00;
  assign weight_valid_next = (weight_stage_valid & ~weight_emptied) | weight_loaded;
  assign weight_load_ptr_next = weight_load_ptr ^ take_weight;
  assign weight_half_next = weight_half ^ weight_write_en;
  assign weight_bank_next = weight_write_bank ^ (|weight_complete);
  assign weight_full_next = (weight_full & ~weight_release) | weight_complete;

  // With both entries full the load pointer is also the read pointer, and the entry frees at its second write.
  assign weight_free_next = !weight_valid_next[weight_load_ptr_next] || (weight_half_next && !weight_full_next[weight_bank_next]);

  always_ff @(posedge clk)
    if (rst) begin
      weight_stage_valid <= '0;
      weight_load_ptr <= 1'b0;
      weight_read_ptr <= 1'b0;
      weight_half <= 1'b0;
      weight_beat <= '0;
      weight_write_bank <= 1'b0;
      weight_full <= '0;
    end else begin
      weight_stage_valid <= weight_valid_next;
      weight_load_ptr <= weight_load_ptr_next;
      if (weight_last_half) begin
        weight_read_ptr <= !weight_read_ptr;
        weight_beat <= weight_beat + 7'd1;
      end
      weight_half <= weight_half_next;
      weight_write_bank <= weight_bank_next;
      weight_full <= weight_full_next;
    end

  // FILL READY
  // The type of a header decides which resource the next beat needs, so it is decoded straight from the port.
  logic job_waits_next;
  logic ready_next;

  assign job_waits_next = ((take_header && port_type == TYPE_JOB) || (job_now && !job_push)) && queue_count_next == 2'd2;

  always_comb
    case (expect_next)
      EXPECT_ACT:    ready_next = act_free_next;
      EXPECT_WEIGHT: ready_next = weight_free_next;
      default:       ready_next = !job_waits_next;
    endcase

  always_ff @(posedge clk)
    fill_ready <= ready_next & !ports_off;

  // CHECKS
  always_ff @(posedge clk)
    if (!rst) begin
      assert ((act_release & ~act_full) == 2'b00);
      assert ((weight_release & ~weight_full) == 2'b00);
      assert (!(job_pop && queue_count == 2'd0));
      assert (!(take_header && header_valid && !header_done));
    end

endmodule
