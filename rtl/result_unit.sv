// Result unit: reads final slots from the psum buffers and sends 280-bit result beats.
module result_unit (
  input  logic             clk,
  input  logic             rst,
  input  logic             ports_off,

  // FINAL SLOTS FROM THE SEQUENCER
  input  logic             final_valid,
  input  logic [2:0]       final_slot,
  input  logic [7:0]       final_status,
  output logic             release_valid,     // the last beat of release_slot has left the port
  output logic [2:0]       release_slot,

  // PSUM BUFFER READS
  output logic             read_en,
  output logic [6:0]       read_addr,
  input  logic             read_grant,
  input  logic [7:0][33:0] read_data,

  // RESULT PORT
  output logic             res_valid,
  output logic [279:0]     res_data,
  input  logic             res_ready
);

  // FINAL SLOT QUEUE
  // Every queued slot is held, so eight entries never overflow.
  logic [2:0] queue_slot [8];
  logic [7:0] queue_status [8];
  logic [2:0] queue_head;
  logic [2:0] queue_tail;
  logic [3:0] queue_count;
  logic       queue_pop;

  always_ff @(posedge clk)
    if (rst) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      if (final_valid)
        queue_tail <= queue_tail + 3'd1;
      if (queue_pop)
        queue_head <= queue_head + 3'd1;
      queue_count <= queue_count + 4'(final_valid) - 4'(queue_pop);
    end

  always_ff @(posedge clk)
    if (final_valid) begin
      queue_slot[queue_tail] <= final_slot;
      queue_status[queue_tail] <= final_status;
    end

  // READ ISSUE
  // A read is issued only when the output buffer has room for it and every beat already in flight.
  logic [3:0] read_beat;
  logic [2:0] flight_valid;
  logic       flight_last [3];
  logic [2:0] flight_slot [3];
  logic [7:0] flight_status [3];
  logic       skid_valid;
  logic [2:0] held;
  logic       granted;

  assign held = 3'(flight_valid[0]) + 3'(flight_valid[1]) + 3'(flight_valid[2]) + 3'(res_valid) + 3'(skid_valid);
  assign read_en = queue_count != 4'd0 && held < 3'd2;
  assign read_addr = {queue_slot[queue_head], read_beat};
  assign granted = read_en & read_grant;
  assign queue_pop = granted && read_beat == 4'd15;

  always_ff @(posedge clk)
    if (rst)
      read_beat <= '0;
    else if (granted)
      read_beat <= read_beat + 4'd1;

  // READ PIPELINE
  // Read data arrives three cycles after the grant: pin register, macro, read register.
  always_ff @(posedge clk)
    if (rst)
      flight_valid <= '0;
    else
      flight_valid <= {flight_valid[1:0], granted};

  always_ff @(posedge clk) begin
    flight_last[0] <= queue_pop;
    flight_slot[0] <= queue_slot[queue_head];
    flight_status[0] <= queue_status[queue_head];
    for (int stage = 1; stage < 3; stage++) begin
      flight_last[stage] <= flight_last[stage-1];
      flight_slot[stage] <= flight_slot[stage-1];
      flight_status[stage] <= flight_status[stage-1];
    end
  end

  // OUTPUT BUFFER
  // Two entries. res_data is the head entry, so the port is driven straight from registers.
  logic         arrive;
  logic [279:0] arrive_data;
  logic         take;
  logic         out_last;
  logic [2:0]   out_slot;
  logic [279:0] skid_data;
  logic         skid_last;
  logic [2:0]   skid_slot;
  logic         out_load;
  logic         out_valid_next;
  logic         skid_valid_next;

  assign arrive = flight_valid[2];
  assign arrive_data = {flight_status[2], read_data};
  assign take = res_valid & res_ready;
  assign out_load = !res_valid || take;

  always_comb begin
    out_valid_next = res_valid;
    skid_valid_next = skid_valid;
    if (out_load) begin
      out_valid_next = skid_valid | arrive;
      skid_valid_next = skid_valid & arrive;
    end else if (arrive) begin
      skid_valid_next = 1'b1;
    end
  end

  always_ff @(posedge clk)
    if (rst) begin
      res_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      res_valid <= out_valid_next & !ports_off;
      skid_valid <= skid_valid_next;
    end

  always_ff @(posedge clk) begin
    if (out_load && (skid_valid || arrive)) begin
      res_data <= skid_valid ? skid_data : arrive_data;
      out_last <= skid_valid ? skid_last : flight_last[2];
      out_slot <= skid_valid ? skid_slot : flight_slot[2];
    end
    if (arrive && (!out_load || skid_valid)) begin
      skid_data <= arrive_data;
      skid_last <= flight_last[2];
      skid_slot <= flight_slot[2];
    end
  end

  // SLOT RELEASE
  always_ff @(posedge clk)
    if (rst)
      release_valid <= 1'b0;
    else
      release_valid <= take & out_last;

  always_ff @(posedge clk)
    release_slot <= out_slot;

  // CHECKS
  always_ff @(posedge clk)
    if (!rst) begin
      assert (!(final_valid && queue_count == 4'd8));
      assert (!(arrive && skid_valid && !out_load));
    end

endmodule
