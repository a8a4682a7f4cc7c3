// Neva-MAC top level: eight mac_tile instances with their memories, sequencer and ports.
module neva_mac (
  input  logic         clk,
  input  logic         rst_n,

  // FILL PORT
  input  logic         fill_valid,
  input  logic [511:0] fill_data,
  output logic         fill_ready,

  // RESULT PORT
  output logic         res_valid,
  output logic [279:0] res_data,
  input  logic         res_ready,

  // ERROR OUTPUTS
  output logic         err_flag,
  output logic [15:0]  err_replay_count,

  // PASS-THROUGH
  input  logic         pt_in_valid,
  input  logic [511:0] pt_in_data,
  output logic         pt_out_valid,
  output logic [511:0] pt_out_data,

  // SCAN
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // RESET
  logic rst;
  logic rst_status;
  logic ports_off;

  reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .rst       (rst),
    .rst_status(rst_status),
    .ports_off (ports_off)
  );

  // PASS-THROUGH
  pass_through u_pass_through (
    .clk      (clk),
    .scan_en  (scan_en),
    .in_valid (pt_in_valid),
    .in_data  (pt_in_data),
    .out_valid(pt_out_valid),
    .out_data (pt_out_data)
  );

  // FILL DECODER
  logic [1:0]   replay_limit;
  logic         clear_flag;
  logic         clear_count;
  logic         job_valid;
  logic [1:0]   job_blocks;
  logic [4:0]   job_chunks;
  logic [1:0]   job_fault_mode;
  logic [2:0]   job_fault_tile;
  logic [1:0]   job_fault_row;
  logic [1:0]   job_fault_col;
  logic [4:0]   job_fault_bit;
  logic [7:0]   job_fault_step;
  logic [4:0]   job_fault_chunk;
  logic [1:0]   job_fault_block;
  logic         job_pop;
  logic         act_write_en;
  logic         act_write_bank;
  logic [7:0]   act_write_addr;
  logic [31:0]  act_write_data;
  logic [1:0]   act_full;
  logic [1:0]   act_release;
  logic         weight_write_en;
  logic         weight_write_bank;
  logic [7:0]   weight_write_addr;
  logic [255:0] weight_write_data;
  logic [1:0]   weight_full;
  logic [1:0]   weight_release;

  fill_decoder u_fill_decoder (
    .clk              (clk),
    .rst              (rst),
    .ports_off        (ports_off),
    .scan_en          (scan_en),
    .fill_valid       (fill_valid),
    .fill_data        (fill_data),
    .fill_ready       (fill_ready),
    .replay_limit     (replay_limit),
    .clear_flag       (clear_flag),
    .clear_count      (clear_count),
    .job_valid        (job_valid),
    .job_blocks       (job_blocks),
    .job_chunks       (job_chunks),
    .job_fault_mode   (job_fault_mode),
    .job_fault_tile   (job_fault_tile),
    .job_fault_row    (job_fault_row),
    .job_fault_col    (job_fault_col),
    .job_fault_bit    (job_fault_bit),
    .job_fault_step   (job_fault_step),
    .job_fault_chunk  (job_fault_chunk),
    .job_fault_block  (job_fault_block),
    .job_pop          (job_pop),
    .act_write_en     (act_write_en),
    .act_write_bank   (act_write_bank),
    .act_write_addr   (act_write_addr),
    .act_write_data   (act_write_data),
    .act_full         (act_full),
    .act_release      (act_release),
    .weight_write_en  (weight_write_en),
    .weight_write_bank(weight_write_bank),
    .weight_write_addr(weight_write_addr),
    .weight_write_data(weight_write_data),
    .weight_full      (weight_full),
    .weight_release   (weight_release)
  );

  // SEQUENCER
  logic               step_valid;
  logic               step_first;
  logic               step_last;
  logic [7:0]         step_addr;
  logic               step_act_bank;
  logic               step_weight_bank;
  logic [7:0]         fault_en;
  logic [1:0]         fault_row;
  logic [1:0]         fault_col;
  logic [4:0]         fault_bit;
  logic               drain_valid;
  logic [1:0]         preload_sel;
  logic               preload_read;
  logic [6:0]         preload_addr;
  logic               psum_write_en;
  logic [6:0]         psum_write_addr;
  logic [7:0]         psum_valid_in;
  logic [7:0]         psum_flag_in;
  logic [7:0][33:0]   psum_in;
  logic               final_valid;
  logic [2:0]         final_slot;
  logic [7:0]         final_status;
  logic               release_valid;
  logic [2:0]         release_slot;

  sequencer u_sequencer (
    .clk             (clk),
    .rst             (rst),
    .rst_status      (rst_status),
    .job_valid       (job_valid),
    .job_blocks      (job_blocks),
    .job_chunks      (job_chunks),
    .job_fault_mode  (job_fault_mode),
    .job_fault_tile  (job_fault_tile),
    .job_fault_row   (job_fault_row),
    .job_fault_col   (job_fault_col),
    .job_fault_bit   (job_fault_bit),
    .job_fault_step  (job_fault_step),
    .job_fault_chunk (job_fault_chunk),
    .job_fault_block (job_fault_block),
    .job_pop         (job_pop),
    .replay_limit    (replay_limit),
    .clear_flag      (clear_flag),
    .clear_count     (clear_count),
    .act_full        (act_full),
    .act_release     (act_release),
    .weight_full     (weight_full),
    .weight_release  (weight_release),
    .step_valid      (step_valid),
    .step_first      (step_first),
    .step_last       (step_last),
    .step_addr       (step_addr),
    .step_act_bank   (step_act_bank),
    .step_weight_bank(step_weight_bank),
    .fault_en        (fault_en),
    .fault_row       (fault_row),
    .fault_col       (fault_col),
    .fault_bit       (fault_bit),
    .drain_valid     (drain_valid),
    .preload_sel     (preload_sel),
    .preload_read    (preload_read),
    .preload_addr    (preload_addr),
    .psum_write_en   (psum_write_en),
    .psum_write_addr (psum_write_addr),
    .psum_valid      (psum_valid_in),
    .psum_flag       (psum_flag_in),
    .final_valid     (final_valid),
    .final_slot      (final_slot),
    .final_status    (final_status),
    .release_valid   (release_valid),
    .release_slot    (release_slot),
    .err_flag        (err_flag),
    .err_replay_count(err_replay_count)
  );

  // ACTIVATION PATH
  logic [1:0][31:0] act_read_data;
  logic [55:0]      act_coded;

  act_buffer u_act_buffer (
    .clk       (clk),
    .rst       (rst),
    .write_en  (act_write_en),
    .write_bank(act_write_bank),
    .write_addr(act_write_addr),
    .write_data(act_write_data),
    .read_en   (step_valid),
    .read_bank (step_act_bank),
    .read_addr (step_addr),
    .read_data (act_read_data)
  );

  // WEIGHT PATH
  logic [1:0][127:0] weight_west_data;
  logic [1:0][127:0] weight_east_data;
  logic [7:0][31:0]  tile_weight;

  weight_buffer u_weight_buffer (
    .clk       (clk),
    .rst       (rst),
    .write_en  (weight_write_en),
    .write_bank(weight_write_bank),
    .write_addr(weight_write_addr),
    .write_data(weight_write_data),
    .read_en   (step_valid),
    .read_bank (step_weight_bank),
    .read_addr (step_addr),
    .west_data (weight_west_data),
    .east_data (weight_east_data)
  );

  // CONTROL PIPELINE
  // Sequencer outputs reach the tile ports four cycles later, level with the broadcast and weight feed.
  // Stage 1 reads the psum buffers and stage 3 selects the banks that the macros read.
  localparam int CTRL_WIDTH = 23;
  localparam int CTRL_DEPTH = 4;

  logic [CTRL_WIDTH-1:0] ctrl [1:CTRL_DEPTH];
  logic [1:0]            bank_stage [3];
  logic                  preload_read_stage;
  logic [6:0]            preload_addr_stage;

  always_ff @(posedge clk)
    if (rst)
      for (int stage = 1; stage <= CTRL_DEPTH; stage++)
        ctrl[stage] <= '0;
    else begin
      ctrl[1] <= {step_valid, step_first, step_last, fault_en, fault_row, fault_col, fault_bit, drain_valid, preload_sel};
      for (int stage = 2; stage <= CTRL_DEPTH; stage++)
        ctrl[stage] <= ctrl[stage-1];
    end

  always_ff @(posedge clk) begin
    bank_stage[0] <= {step_weight_bank, step_act_bank};
    bank_stage[1] <= bank_stage[0];
    bank_stage[2] <= bank_stage[1];
  end

  always_ff @(posedge clk)
    if (rst)
      preload_read_stage <= 1'b0;
    else
      preload_read_stage <= preload_read;

  always_ff @(posedge clk)
    preload_addr_stage <= preload_addr;

  coder u_coder (
    .clk      (clk),
    .read_data(act_read_data),
    .bank     (bank_stage[2][0]),
    .act_coded(act_coded)
  );

  weight_feed u_weight_feed (
    .clk        (clk),
    .west_data  (weight_west_data),
    .east_data  (weight_east_data),
    .bank       (bank_stage[2][1]),
    .tile_weight(tile_weight)
  );

  // PSUM BUFFERS
  logic             result_read;
  logic [6:0]       result_addr;
  logic             result_grant;
  logic [7:0][33:0] psum_read_data;

  psum_buffer u_psum_buffer (
    .clk         (clk),
    .rst         (rst),
    .preload_read(preload_read_stage),
    .preload_addr(preload_addr_stage),
    .result_read (result_read),
    .result_addr (result_addr),
    .result_grant(result_grant),
    .write_en    (psum_write_en),
    .write_addr  (psum_write_addr),
    .write_data  (psum_in),
    .read_data   (psum_read_data)
  );

  // RESULT UNIT
  result_unit u_result_unit (
    .clk          (clk),
    .rst          (rst),
    .ports_off    (ports_off),
    .final_valid  (final_valid),
    .final_slot   (final_slot),
    .final_status (final_status),
    .release_valid(release_valid),
    .release_slot (release_slot),
    .read_en      (result_read),
    .read_addr    (result_addr),
    .read_grant   (result_grant),
    .read_data    (psum_read_data),
    .res_valid    (res_valid),
    .res_data     (res_data),
    .res_ready    (res_ready)
  );

  // TILES
  logic        tile_step_valid;
  logic        tile_step_first;
  logic        tile_step_last;
  logic [7:0]  tile_fault_en;
  logic [1:0]  tile_fault_row;
  logic [1:0]  tile_fault_col;
  logic [4:0]  tile_fault_bit;
  logic        tile_drain_valid;
  logic [1:0]  tile_preload_sel;
  logic [7:0]  tile_psum_valid;
  logic [7:0]  tile_psum_flag;
  logic [7:0][33:0] tile_psum;

  assign {tile_step_valid, tile_step_first, tile_step_last, tile_fault_en, tile_fault_row, tile_fault_col, tile_fault_bit, tile_drain_valid, tile_preload_sel} = ctrl[CTRL_DEPTH];

  // Each tile chain is stitched behind a top segment after placement, so the RTL only passes the chain inputs through.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0][1:0] tile_scan_out;
  /* verilator lint_on UNUSEDSIGNAL */

  mac_tile u_tile0 (
    .clk        (clk),
    .rst        (rst),
    .act_in     (act_coded),
    .weight_in  (tile_weight[0]),
    .step_valid (tile_step_valid),
    .step_first (tile_step_first),
    .step_last  (tile_step_last),
    .fault_en   (tile_fault_en[0]),
    .fault_row  (tile_fault_row),
    .fault_col  (tile_fault_col),
    .fault_bit  (tile_fault_bit),
    .drain_valid(tile_drain_valid),
    .preload_sel(tile_preload_sel),
    .preload_in (psum_read_data[0]),
    .psum_valid (tile_psum_valid[0]),
    .psum_out   (tile_psum[0]),
    .psum_flag  (tile_psum_flag[0]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[1:0]),
    .scan_out   (tile_scan_out[0])
  );

  mac_tile u_tile1 (
    .clk        (clk),
    .rst        (rst),
    .act_in     (act_coded),
    .weight_in  (tile_weight[1]),
    .step_valid (tile_step_valid),
    .step_first (tile_step_first),
    .step_last  (tile_step_last),
    .fault_en   (tile_fault_en[1]),
    .fault_row  (tile_fault_row),
    .fault_col  (tile_fault_col),
    .fault_bit  (tile_fault_bit),
    .drain_valid(tile_drain_valid),
    .preload_sel(tile_preload_sel),
    .preload_in (psum_read_data[1]),
    .psum_valid (tile_psum_valid[1]),
    .psum_out   (tile_psum[1]),
    .psum_flag  (tile_psum_flag[1]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3:2]),
    .scan_out   (tile_scan_out[1])
  );

  mac_tile u_tile2 (
    .clk        (clk),
    .rst        (rst),
    .act_in     (act_coded),
    .weight_in  (tile_weight[2]),
    .step_valid (tile_step_valid),
    .step_first (tile_step_first),
    .step_last  (tile_step_last),
    .fault_en   (tile_fault_en[2]),
    .fault_row  (tile_fault_row),
    .fault_col  (tile_fault_col),
    .fault_bit  (tile_fault_bit),
    .drain_valid(tile_drain_valid),
    .preload_sel(tile_preload_sel),
    .preload_in (psum_read_data[2]),
    .psum_valid (tile_psum_valid[2]),
    .psum_out   (tile_psum[2]),
    .psum_flag  (tile_psum_flag[2]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[5:4]),
    .scan_out   (tile_scan_out[2])
  );

  mac_tile u_tile3 (
    .clk        (clk),
    .rst        (rst),
    .act_in     (act_coded),
    .weight_in  (tile_weight[3]),
    .step_valid (tile_step_valid),
    .step_first (tile_step_first),
    .step_last  (tile_step_last),
    .fault_en   (tile_fault_en[3]),
    .fault_row  (tile_fault_row),
    .fault_col  (tile_fault_col),
    .fault_bit  (tile_fault_bit),
    .drain_valid(tile_drain_valid),
    .preload_sel(tile_preload_sel),
    .preload_in (psum_read_data[3]),
    .psum_valid (tile_psum_valid[3]),
    .psum_out   (tile_psum[3]),
    .psum_flag  (tile_psum_flag[3]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7:6]),
    .scan_out   (tile_scan_out[3])
  );

  mac_tile u_tile4 (
    .clk        (clk),
    .rst        (rst),
    .act_in     (act_coded),
    .weight_in  (tile_weight[4]),
    .step_valid (tile_step_valid),
    .step_first (tile_step_first),
    .step_last  (tile_step_last),
    .fault_en   (tile_fault_en[4]),
    .fault_row  (tile_fault_row),
    .fault_col  (tile_fault_col),
    .fault_bit  (tile_fault_bit),
    .drain_valid(tile_drain_valid),
    .preload_sel(tile_preload_sel),
    .preload_in (psum_read_data[4]),
    .psum_valid (tile_psum_valid[4]),
    .psum_out   (tile_psum[4]),
    .psum_flag  (tile_psum_flag[4]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[9:8]),
    .scan_out   (tile_scan_out[4])
  );

  mac_tile u_tile5 (
    .clk        (clk),
    .rst        (rst),
    .act_in     (act_coded),
    .weight_in  (tile_weight[5]),
    .step_valid (tile_step_valid),
    .step_first (tile_step_first),
    .step_last  (tile_step_last),
    .fault_en   (tile_fault_en[5]),
    .fault_row  (tile_fault_row),
    .fault_col  (tile_fault_col),
    .fault_bit  (tile_fault_bit),
    .drain_valid(tile_drain_valid),
    .preload_sel(tile_preload_sel),
    .preload_in (psum_read_data[5]),
    .psum_valid (tile_psum_valid[5]),
    .psum_out   (tile_psum[5]),
    .psum_flag  (tile_psum_flag[5]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[11:10]),
    .scan_out   (tile_scan_out[5])
  );

  mac_tile u_tile6 (
    .clk        (clk),
    .rst        (rst),
    .act_in     (act_coded),
    .weight_in  (tile_weight[6]),
    .step_valid (tile_step_valid),
    .step_first (tile_step_first),
    .step_last  (tile_step_last),
    .fault_en   (tile_fault_en[6]),
    .fault_row  (tile_fault_row),
    .fault_col  (tile_fault_col),
    .fault_bit  (tile_fault_bit),
    .drain_valid(tile_drain_valid),
    .preload_sel(tile_preload_sel),
    .preload_in (psum_read_data[6]),
    .psum_valid (tile_psum_valid[6]),
    .psum_out   (tile_psum[6]),
    .psum_flag  (tile_psum_flag[6]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[13:12]),
    .scan_out   (tile_scan_out[6])
  );

  mac_tile u_tile7 (
    .clk        (clk),
    .rst        (rst),
    .act_in     (act_coded),
    .weight_in  (tile_weight[7]),
    .step_valid (tile_step_valid),
    .step_first (tile_step_first),
    .step_last  (tile_step_last),
    .fault_en   (tile_fault_en[7]),
    .fault_row  (tile_fault_row),
    .fault_col  (tile_fault_col),
    .fault_bit  (tile_fault_bit),
    .drain_valid(tile_drain_valid),
    .preload_sel(tile_preload_sel),
    .preload_in (psum_read_data[7]),
    .psum_valid (tile_psum_valid[7]),
    .psum_out   (tile_psum[7]),
    .psum_flag  (tile_psum_flag[7]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[15:14]),
    .scan_out   (tile_scan_out[7])
  );

  // TILE OUTPUT REGISTERS
  always_ff @(posedge clk)
    if (rst) begin
      psum_valid_in <= '0;
      psum_flag_in <= '0;
    end else begin
      psum_valid_in <= tile_psum_valid;
      psum_flag_in <= tile_psum_flag;
    end

  always_ff @(posedge clk)
    psum_in <= tile_psum;

  // SCAN
  assign scan_out = '0;

endmodule
