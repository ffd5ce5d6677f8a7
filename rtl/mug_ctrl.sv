module mug_ctrl (
  input  logic         clk,
  input  logic         port_clk,
  input  logic         reset_n,
  input  logic         core_clk,
  input  logic         clock_enable,
  input  logic         test_enable,

  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [31:0]  cmd_data,

  output logic         res_valid,
  input  logic         res_ready,
  output logic [63:0]  res_data,

  output logic         vec_valid,
  input  logic         vec_ready,
  output logic [127:0] vec_data,

  input  logic         report_done,
  input  logic [2:0]   report_station,
  input  logic         header_error,
  input  logic         ingest_busy,
  output logic [7:0]   station_updating,

  output logic         recon_start_valid,
  input  logic         recon_start_ready,
  output logic [2:0]   recon_start_station,
  input  logic         recon_done,
  input  logic [2:0]   recon_done_station,
  input  logic         recon_busy,

  output logic         gram_start_valid,
  input  logic         gram_start_ready,
  output logic [11:0]  gram_start_stations,
  output logic [1:0]   gram_start_size,
  output logic         gram_start_buffer,
  input  logic         gram_done,
  input  logic         gram_done_copy,
  input  logic         gram_wr_en,
  input  logic         gram_wr_buffer,
  input  logic [7:0]   gram_wr_addr,
  input  logic [63:0]  gram_wr_data,

  output logic         inv_start_valid,
  input  logic         inv_start_ready,
  output logic         inv_start_buffer,
  input  logic         inv_buffer_free,
  input  logic         gram_rd_en,
  input  logic         gram_rd_buffer,
  input  logic [7:0]   gram_rd_addr,
  output logic [63:0]  gram_rd_data,

  output logic         gram_ram0_ce,
  output logic         gram_ram0_we,
  output logic [7:0]   gram_ram0_addr,
  input  logic [63:0]  gram_ram0_rdata,
  output logic         gram_ram1_ce,
  output logic         gram_ram1_we,
  output logic [7:0]   gram_ram1_addr,
  input  logic [63:0]  gram_ram1_rdata,
  output logic [63:0]  gram_ram_wdata,

  output logic [1:0]   reduce_last_user,
  input  logic         reduce_result_valid,
  input  logic [127:0] reduce_result_data,

  output logic         readout_rd_req,
  output logic         readout_rd_bank,
  output logic [7:0]   readout_rd_addr,
  input  logic         readout_rd_grant,
  input  logic         readout_rd_valid,
  input  logic [127:0] readout_rd_data,

  input  logic         clear_header_errors,
  input  logic         clear_rejected,
  output logic [17:0]  status_stations,
  output logic [31:0]  status_errors,
  output logic [31:0]  status_groups,

  output logic         busy,
  output logic         inv_active
);

  localparam logic [1:0] OPCODE_EVALUATE = 2'b01;
  localparam logic [1:0] OPCODE_READOUT = 2'b10;

  localparam logic [3:0] STATUS_OK = 4'd0;
  localparam logic [3:0] STATUS_OPCODE = 4'd1;
  localparam logic [3:0] STATUS_DUPLICATE = 4'd2;
  localparam logic [3:0] STATUS_EMPTY = 4'd3;

  localparam logic [1:0] BUFFER_FREE = 2'd0;
  localparam logic [1:0] BUFFER_FILLING = 2'd1;
  localparam logic [1:0] BUFFER_FULL = 2'd2;
  localparam logic [1:0] BUFFER_DRAINING = 2'd3;

  localparam int READOUT_CREDITS = 5;
  localparam int SKID_DEPTH = READOUT_CREDITS - 1;

  typedef struct packed {
    logic [11:0] stations;
    logic [3:0]  status;
    logic [1:0]  last_user;
    logic [1:0]  opcode;
    logic [7:0]  tag;
    logic [3:0]  generations;
  } command_entry_t;

  typedef struct packed {
    logic        evaluate;
    logic        readout;
    logic [27:0] header;
  } order_entry_t;

  function automatic logic [2:0] station_of(input logic [11:0] stations, input int user);
    return stations[3*user +: 3];
  endfunction

  // station table
  logic [7:0] has_report;
  logic [7:0] report_gen;
  logic [7:0] vector_gen;
  logic [3:0] readers [8][2];
  logic [1:0] reader_increment [8];
  logic [1:0] reader_release_gram [8];
  logic [1:0] reader_release_readout [8];

  // command input
  logic           cmd_ready_reg;
  logic           cmd_accept;
  logic           command_valid;
  logic [1:0]     command_opcode;
  logic [7:0]     command_tag;
  logic [11:0]    command_stations;
  logic [1:0]     command_last_user;
  logic [3:0]     command_generations;
  logic           command_duplicate;
  logic           command_empty;
  logic [3:0]     command_status;
  command_entry_t command_entry;

  // command queue
  command_entry_t queue [4];
  logic           queue_enable;
  logic           queue_clk;
  logic [2:0]     queue_count;
  logic [2:0]     queue_count_next;
  logic           queue_pop;
  command_entry_t head;
  logic [11:0]    head_stations;
  logic [1:0]     head_last_user;
  logic [3:0]     head_generations;
  logic           head_valid;
  logic           head_rejected;
  logic           head_evaluate;
  logic           head_stations_ready;
  logic           issue_reject;
  logic           issue_evaluate;
  logic           issue_readout;

  // result order
  order_entry_t order [4];
  logic         order_enable;
  logic         order_clk;
  order_entry_t order_head;
  order_entry_t order_entry;
  logic [2:0]   order_count;
  logic         order_room;
  logic         order_ready;
  logic         order_pop;

  // reconstruction queue
  logic [2:0] recon_queue [8];
  logic [2:0] recon_write_pointer;
  logic [2:0] recon_read_pointer;
  logic [3:0] recon_count;
  logic [2:0] recon_head;
  logic       recon_load;
  logic       recon_slot_valid;
  logic [2:0] recon_slot_station;
  logic       recon_handshake;
  logic [1:0] recon_outstanding;

  // Gram buffers
  logic [1:0]  buffer_state [2];
  logic [11:0] buffer_stations [2];
  logic [1:0]  buffer_last_user [2];
  logic [3:0]  buffer_generations [2];
  logic        fill_pointer;
  logic        done_pointer;
  logic        inv_pointer;
  logic        free_pointer;
  logic        gram_slot_valid;
  logic [11:0] gram_slot_stations;
  logic [1:0]  gram_slot_last_user;
  logic        gram_slot_buffer;
  logic        gram_handshake;
  logic [1:0]  gram_outstanding;
  logic        inv_slot_valid;
  logic        inv_slot_buffer;
  logic        inv_load;
  logic        inv_handshake;
  logic        gram_read_pending;
  logic        gram_read_buffer_first;
  logic        gram_read_buffer_second;

  // results of evaluates
  logic [1:0]   reduce_queue [2];
  logic [1:0]   reduce_count;
  logic [127:0] result_queue [2];
  logic         result_enable;
  logic         result_clk;
  logic [1:0]   result_count;
  logic         result_room;
  logic         result_pop;

  // readout
  logic        readout_active;
  logic [11:0] readout_stations;
  logic [3:0]  readout_generations;
  logic [1:0]  readout_last_user;
  logic [5:0]  readout_tone;
  logic [1:0]  readout_user;
  logic        readout_final;
  logic        readout_release;
  logic [11:0] readout_next_stations;
  logic [5:0]  readout_next_tone;
  logic [1:0]  readout_next_user;
  logic        readout_active_next;
  logic [2:0]  readout_credits_used;
  logic [2:0]  readout_credits_next;
  logic        readout_last_first;
  logic        readout_last_second;
  logic         vec_valid_reg;
  logic         vec_last;
  logic         vec_load;
  logic         vec_taken;
  logic         vec_taken_last;
  logic [128:0] skid [SKID_DEPTH];
  logic [1:0]   skid_write_pointer;
  logic [1:0]   skid_read_pointer;
  logic [2:0]   skid_count;
  logic [2:0]   skid_count_written;
  logic         skid_available;
  logic         skid_pop;
  logic [128:0] skid_head;
  logic [2:0]   readouts_finished;
  logic         readout_reported;

  // result port
  logic        res_valid_reg;
  logic [1:0]  res_beat;
  logic        res_evaluate;
  logic        res_advance;
  logic        res_continue;
  logic        res_start;
  logic [63:0] res_second;
  logic [63:0] res_third;
  logic        res_started;

  // status
  logic        header_error_seen;
  logic        rejected_seen;
  logic        group_finished;
  logic [15:0] header_error_count;
  logic [15:0] rejected_count;
  logic [31:0] group_count;
  logic        units_idle;

  // command register, one cycle behind the port
  // The command register takes the ungated clock, so that a command is taken while the unit's clock is stopped. The
  // unit's clock gate then needs no enable from cmd_valid. The clock stops only with the queue empty, where
  // cmd_ready_reg is already set and an accepted command leaves it set.
  assign cmd_accept = cmd_valid & cmd_ready_reg;
  assign cmd_ready = cmd_ready_reg & reset_n;

  always_ff @(posedge port_clk) begin
    if (!reset_n) begin
      command_valid <= 1'b0;
      command_opcode <= '0;
      command_tag <= '0;
      command_last_user <= '0;
      command_stations <= '0;
    end else begin
      command_valid <= cmd_accept;
      if (cmd_accept) begin
        command_opcode <= cmd_data[31:30];
        command_tag <= cmd_data[29:22];
        command_last_user <= cmd_data[21:20];
        command_stations <= cmd_data[11:0];
      end
    end
  end

  // command checks, with a report completing in this cycle counted as complete
  always_comb begin
    command_duplicate = 1'b0;
    command_empty = 1'b0;
    for (int user = 0; user < 4; user++) begin
      logic [2:0] station;
      logic       completing;
      station = station_of(command_stations, user);
      completing = report_done && (report_station == station);
      command_generations[user] = report_gen[station] ^ completing;
      if (user <= int'(command_last_user)) begin
        if (!has_report[station] && !completing) begin
          command_empty = 1'b1;
        end
        for (int other = 0; other < 4; other++) begin
          if (other < user && station_of(command_stations, other) == station) begin
            command_duplicate = 1'b1;
          end
        end
      end
    end
  end

  always_comb begin
    if (command_opcode != OPCODE_EVALUATE && command_opcode != OPCODE_READOUT) begin
      command_status = STATUS_OPCODE;
    end else if (command_duplicate) begin
      command_status = STATUS_DUPLICATE;
    end else if (command_empty) begin
      command_status = STATUS_EMPTY;
    end else begin
      command_status = STATUS_OK;
    end
  end

  assign command_entry.stations = command_stations;
  assign command_entry.status = command_status;
  assign command_entry.last_user = command_last_user;
  assign command_entry.opcode = command_opcode;
  assign command_entry.tag = command_tag;
  assign command_entry.generations = command_generations;

  // command queue
  assign head = queue[0];
  assign head_stations = head.stations;
  assign head_last_user = head.last_user;
  assign head_generations = head.generations;
  assign head_valid = (queue_count != 3'd0);
  assign head_rejected = (head.status != STATUS_OK);
  assign head_evaluate = (head.opcode == OPCODE_EVALUATE);

  always_comb begin
    head_stations_ready = 1'b1;
    for (int user = 0; user < 4; user++) begin
      if (user <= int'(head_last_user)
          && vector_gen[station_of(head_stations, user)] != head_generations[user]) begin
        head_stations_ready = 1'b0;
      end
    end
  end

  assign order_room = (order_count != 3'd4);

  assign issue_reject = head_valid & head_rejected & order_room;
  assign issue_evaluate = head_valid & ~head_rejected & head_evaluate & head_stations_ready & order_room
                        & ~gram_slot_valid & (buffer_state[fill_pointer] == BUFFER_FREE);
  assign issue_readout = head_valid & ~head_rejected & ~head_evaluate & head_stations_ready & order_room
                       & ~readout_active;
  assign queue_pop = issue_reject | issue_evaluate | issue_readout;

  assign queue_count_next = queue_count + {2'd0, command_valid} - {2'd0, queue_pop};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      queue_count <= '0;
      cmd_ready_reg <= 1'b1;
    end else begin
      queue_count <= queue_count_next;
      // room for the command register and one more beat
      if (cmd_accept) begin
        cmd_ready_reg <= queue_count_next <= 3'd2;
      end else begin
        cmd_ready_reg <= queue_count_next <= 3'd3;
      end
    end
  end

  // queue entries, clocked when a command arrives or leaves
  assign queue_enable = clock_enable & (~reset_n | command_valid | queue_pop);

  mug_clkgate u_queue_clkgate (
    .clk         (core_clk),
    .enable      (queue_enable),
    .test_enable (test_enable),
    .gated_clk   (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    if (!reset_n) begin
      for (int index = 0; index < 4; index++) begin
        queue[index] <= '0;
      end
    end else begin
      for (int index = 0; index < 4; index++) begin
        if (queue_pop && index < 3) begin
          queue[index] <= queue[index + 1];
        end
        if (command_valid && index == int'(queue_count) - int'(queue_pop)) begin
          queue[index] <= command_entry;
        end
      end
    end
  end

  // reader counts per station and generation
  always_comb begin
    for (int station = 0; station < 8; station++) begin
      reader_increment[station] = '0;
      reader_release_gram[station] = '0;
      reader_release_readout[station] = '0;
      for (int user = 0; user < 4; user++) begin
        if (command_valid && command_status == STATUS_OK && user <= int'(command_last_user)
            && station_of(command_stations, user) == 3'(station)) begin
          reader_increment[station][command_generations[user]] = 1'b1;
        end
        if (gram_done_copy && user <= int'(buffer_last_user[done_pointer])
            && station_of(buffer_stations[done_pointer], user) == 3'(station)) begin
          reader_release_gram[station][buffer_generations[done_pointer][user]] = 1'b1;
        end
        if (readout_release && user <= int'(readout_last_user)
            && station_of(readout_stations, user) == 3'(station)) begin
          reader_release_readout[station][readout_generations[user]] = 1'b1;
        end
      end
    end
  end

  // station table
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      has_report <= '0;
      report_gen <= '0;
      vector_gen <= '0;
      for (int station = 0; station < 8; station++) begin
        readers[station][0] <= '0;
        readers[station][1] <= '0;
      end
    end else begin
      if (report_done) begin
        has_report[report_station] <= 1'b1;
        report_gen[report_station] <= ~report_gen[report_station];
      end
      if (recon_done) begin
        vector_gen[recon_done_station] <= ~vector_gen[recon_done_station];
      end
      for (int station = 0; station < 8; station++) begin
        for (int generation = 0; generation < 2; generation++) begin
          readers[station][generation] <= readers[station][generation]
                                        + {3'd0, reader_increment[station][generation]}
                                        - {3'd0, reader_release_gram[station][generation]}
                                        - {3'd0, reader_release_readout[station][generation]};
        end
      end
    end
  end

  assign station_updating = report_gen ^ vector_gen;

  // reconstruction queue, waiting for the readers of the current vectors
  assign recon_head = recon_queue[recon_read_pointer];
  assign recon_load = (recon_count != 4'd0) && !recon_slot_valid
                    && (readers[recon_head][vector_gen[recon_head]] == 4'd0);
  assign recon_handshake = recon_slot_valid & recon_start_ready;
  assign recon_start_valid = recon_slot_valid;
  assign recon_start_station = recon_slot_station;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      recon_write_pointer <= '0;
      recon_read_pointer <= '0;
      recon_count <= '0;
      recon_slot_valid <= 1'b0;
      recon_slot_station <= '0;
      recon_outstanding <= '0;
      for (int index = 0; index < 8; index++) begin
        recon_queue[index] <= '0;
      end
    end else begin
      if (report_done) begin
        recon_queue[recon_write_pointer] <= report_station;
        recon_write_pointer <= recon_write_pointer + 3'd1;
      end
      if (recon_load) begin
        recon_read_pointer <= recon_read_pointer + 3'd1;
        recon_slot_valid <= 1'b1;
        recon_slot_station <= recon_head;
      end else if (recon_handshake) begin
        recon_slot_valid <= 1'b0;
      end
      recon_count <= recon_count + {3'd0, report_done} - {3'd0, recon_load};
      recon_outstanding <= recon_outstanding + {1'b0, recon_handshake} - {1'b0, recon_done};
    end
  end

  // Gram buffer handover
  assign gram_handshake = gram_slot_valid & gram_start_ready;
  assign gram_start_valid = gram_slot_valid;
  assign gram_start_stations = gram_slot_stations;
  assign gram_start_size = gram_slot_last_user;
  assign gram_start_buffer = gram_slot_buffer;

  assign result_room = ({1'b0, reduce_count} + {1'b0, result_count} + {2'd0, inv_slot_valid}) < 3'd2;
  assign inv_load = !inv_slot_valid && (buffer_state[inv_pointer] == BUFFER_FULL) && result_room;
  assign inv_handshake = inv_slot_valid & inv_start_ready;
  assign inv_start_valid = inv_slot_valid;
  assign inv_start_buffer = inv_slot_buffer;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fill_pointer <= 1'b0;
      done_pointer <= 1'b0;
      inv_pointer <= 1'b0;
      free_pointer <= 1'b0;
      gram_slot_valid <= 1'b0;
      gram_slot_stations <= '0;
      gram_slot_last_user <= '0;
      gram_slot_buffer <= 1'b0;
      gram_outstanding <= '0;
      inv_slot_valid <= 1'b0;
      inv_slot_buffer <= 1'b0;
      for (int buffer = 0; buffer < 2; buffer++) begin
        buffer_state[buffer] <= BUFFER_FREE;
        buffer_stations[buffer] <= '0;
        buffer_last_user[buffer] <= '0;
        buffer_generations[buffer] <= '0;
      end
    end else begin
      if (issue_evaluate) begin
        gram_slot_valid <= 1'b1;
        gram_slot_stations <= head.stations;
        gram_slot_last_user <= head.last_user;
        gram_slot_buffer <= fill_pointer;
        buffer_state[fill_pointer] <= BUFFER_FILLING;
        buffer_stations[fill_pointer] <= head.stations;
        buffer_last_user[fill_pointer] <= head.last_user;
        buffer_generations[fill_pointer] <= head.generations;
        fill_pointer <= ~fill_pointer;
      end else if (gram_handshake) begin
        gram_slot_valid <= 1'b0;
      end
      gram_outstanding <= gram_outstanding + {1'b0, gram_handshake} - {1'b0, gram_done};

      if (gram_done) begin
        buffer_state[done_pointer] <= BUFFER_FULL;
        done_pointer <= ~done_pointer;
      end

      if (inv_load) begin
        inv_slot_valid <= 1'b1;
        inv_slot_buffer <= inv_pointer;
        buffer_state[inv_pointer] <= BUFFER_DRAINING;
        inv_pointer <= ~inv_pointer;
      end else if (inv_handshake) begin
        inv_slot_valid <= 1'b0;
      end

      if (inv_buffer_free) begin
        buffer_state[free_pointer] <= BUFFER_FREE;
        free_pointer <= ~free_pointer;
      end
    end
  end

  // Gram buffer ports, one writer and one reader on different buffers
  assign gram_ram0_ce = (gram_wr_en & ~gram_wr_buffer) | (gram_rd_en & ~gram_rd_buffer);
  assign gram_ram0_we = gram_wr_en & ~gram_wr_buffer;
  assign gram_ram0_addr = (gram_wr_en & ~gram_wr_buffer) ? gram_wr_addr : gram_rd_addr;
  assign gram_ram1_ce = (gram_wr_en & gram_wr_buffer) | (gram_rd_en & gram_rd_buffer);
  assign gram_ram1_we = gram_wr_en & gram_wr_buffer;
  assign gram_ram1_addr = (gram_wr_en & gram_wr_buffer) ? gram_wr_addr : gram_rd_addr;
  assign gram_ram_wdata = gram_wr_data;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      gram_read_pending <= 1'b0;
      gram_read_buffer_first <= 1'b0;
      gram_read_buffer_second <= 1'b0;
    end else begin
      gram_read_pending <= gram_rd_en;
      if (gram_rd_en) begin
        gram_read_buffer_first <= gram_rd_buffer;
      end
      gram_read_buffer_second <= gram_read_buffer_first;
    end
  end

  assign gram_rd_data = gram_read_buffer_second ? gram_ram1_rdata : gram_ram0_rdata;

  // groups in the inversion and their results, in order
  assign reduce_last_user = reduce_queue[0];
  assign result_pop = order_pop & order_head.evaluate;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reduce_count <= '0;
      result_count <= '0;
      for (int index = 0; index < 2; index++) begin
        reduce_queue[index] <= '0;
      end
    end else begin
      if (reduce_result_valid) begin
        reduce_queue[0] <= reduce_queue[1];
      end
      if (inv_handshake) begin
        reduce_queue[int'(reduce_count) - int'(reduce_result_valid)] <= buffer_last_user[inv_slot_buffer];
      end
      reduce_count <= reduce_count + {1'b0, inv_handshake} - {1'b0, reduce_result_valid};
      result_count <= result_count + {1'b0, reduce_result_valid} - {1'b0, result_pop};
    end
  end

  // result queue, clocked when a result arrives or leaves
  assign result_enable = clock_enable & (~reset_n | reduce_result_valid | result_pop);

  mug_clkgate u_result_clkgate (
    .clk         (core_clk),
    .enable      (result_enable),
    .test_enable (test_enable),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (!reset_n) begin
      for (int index = 0; index < 2; index++) begin
        result_queue[index] <= '0;
      end
    end else begin
      if (result_pop) begin
        result_queue[0] <= result_queue[1];
      end
      if (reduce_result_valid) begin
        result_queue[int'(result_count) - int'(result_pop)] <= reduce_result_data;
      end
    end
  end

  // readout reads, one vector a cycle while credits last
  assign readout_final = (readout_tone == 6'd63) && (readout_user == readout_last_user);
  assign readout_release = readout_rd_grant & readout_final;

  always_comb begin
    if (issue_readout) begin
      readout_next_stations = head.stations;
      readout_next_tone = '0;
      readout_next_user = '0;
      readout_active_next = 1'b1;
    end else if (readout_rd_grant && !readout_final) begin
      readout_next_stations = readout_stations;
      if (readout_user == readout_last_user) begin
        readout_next_tone = readout_tone + 6'd1;
        readout_next_user = '0;
      end else begin
        readout_next_tone = readout_tone;
        readout_next_user = readout_user + 2'd1;
      end
      readout_active_next = 1'b1;
    end else begin
      readout_next_stations = readout_stations;
      readout_next_tone = readout_tone;
      readout_next_user = readout_user;
      readout_active_next = readout_active & ~readout_release;
    end
  end

  // a credit returns one cycle after its beat leaves, from the registered transfer
  assign readout_credits_next = readout_credits_used + {2'd0, readout_rd_grant} - {2'd0, vec_taken};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      readout_active <= 1'b0;
      readout_stations <= '0;
      readout_generations <= '0;
      readout_last_user <= '0;
      readout_tone <= '0;
      readout_user <= '0;
      readout_rd_req <= 1'b0;
      readout_rd_bank <= 1'b0;
      readout_rd_addr <= '0;
      readout_credits_used <= '0;
      readout_last_first <= 1'b0;
      readout_last_second <= 1'b0;
    end else begin
      if (issue_readout) begin
        readout_stations <= head.stations;
        readout_generations <= head.generations;
        readout_last_user <= head.last_user;
      end
      readout_active <= readout_active_next;
      readout_tone <= readout_next_tone;
      readout_user <= readout_next_user;
      readout_rd_bank <= readout_next_tone[0];
      readout_rd_addr <= {station_of(readout_next_stations, int'(readout_next_user)), readout_next_tone[5:1]};
      readout_rd_req <= readout_active_next && (readout_credits_next < 3'(READOUT_CREDITS));
      readout_credits_used <= readout_credits_next;
      readout_last_first <= readout_release;
      readout_last_second <= readout_last_first;
    end
  end

  // precoder port, with a skid buffer for the reads in flight
  // Read data is always written to the skid buffer, so vec_ready reaches only the output register select and the
  // pointers. The output register takes the returning word directly when the buffer is empty.
  assign vec_load = ~vec_valid_reg | vec_ready;
  assign vec_valid = vec_valid_reg & reset_n;
  assign skid_available = (skid_count != 3'd0) | readout_rd_valid;
  assign skid_pop = vec_load & skid_available;
  assign skid_head = (skid_count != 3'd0) ? skid[skid_read_pointer] : {readout_last_second, readout_rd_data};
  assign skid_count_written = skid_count + {2'd0, readout_rd_valid};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      skid_write_pointer <= '0;
    end else if (readout_rd_valid) begin
      skid_write_pointer <= skid_write_pointer + 2'd1;
    end
  end

  // skid entries, each clocked only when it is written
  // Each entry is declared in its own block, because one array written on four clocks is inferred as a memory
  // that synthesis cannot map to flops.
  for (genvar index = 0; index < SKID_DEPTH; index++) begin : g_skid
    logic         skid_write;
    logic         skid_enable;
    logic         skid_clk;
    logic [128:0] entry;

    assign skid_write = readout_rd_valid & (skid_write_pointer == 2'(index));
    assign skid_enable = clock_enable & (~reset_n | skid_write);

    mug_clkgate u_skid_clkgate (
      .clk         (core_clk),
      .enable      (skid_enable),
      .test_enable (test_enable),
      .gated_clk   (skid_clk)
    );

    always_ff @(posedge skid_clk) begin
      if (!reset_n) begin
        entry <= '0;
      end else if (skid_write) begin
        entry <= {readout_last_second, readout_rd_data};
      end
    end

    assign skid[index] = entry;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      vec_valid_reg <= 1'b0;
      vec_data <= '0;
      vec_last <= 1'b0;
      skid_read_pointer <= '0;
      skid_count <= '0;
      vec_taken <= 1'b0;
      vec_taken_last <= 1'b0;
    end else begin
      if (vec_load) begin
        vec_valid_reg <= skid_available;
        {vec_last, vec_data} <= skid_head;
      end
      if (skid_pop) begin
        skid_read_pointer <= skid_read_pointer + 2'd1;
        skid_count <= skid_count_written - 3'd1;
      end else begin
        skid_count <= skid_count_written;
      end
      vec_taken <= vec_valid_reg & vec_ready;
      vec_taken_last <= vec_valid_reg & vec_ready & vec_last;
    end
  end

  // result order, fixed when a command leaves the queue
  assign order_head = order[0];
  assign order_entry.evaluate = issue_evaluate;
  assign order_entry.readout = issue_readout;
  assign order_entry.header = {head.stations, head.status, head.last_user, head.opcode, head.tag};

  assign order_ready = (order_count != 3'd0)
                     && (order_head.evaluate ? (result_count != 2'd0)
                                           : (!order_head.readout || readouts_finished != 3'd0));
  assign order_pop = res_started;
  assign readout_reported = order_pop & order_head.readout;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      order_count <= '0;
      readouts_finished <= '0;
    end else begin
      order_count <= order_count + {2'd0, queue_pop} - {2'd0, order_pop};
      readouts_finished <= readouts_finished + {2'd0, vec_taken_last} - {2'd0, readout_reported};
    end
  end

  // order entries, clocked when a command issues or its result starts
  assign order_enable = clock_enable & (~reset_n | queue_pop | order_pop);

  mug_clkgate u_order_clkgate (
    .clk         (core_clk),
    .enable      (order_enable),
    .test_enable (test_enable),
    .gated_clk   (order_clk)
  );

  always_ff @(posedge order_clk) begin
    if (!reset_n) begin
      for (int index = 0; index < 4; index++) begin
        order[index] <= '0;
      end
    end else begin
      for (int index = 0; index < 4; index++) begin
        if (order_pop && index < 3) begin
          order[index] <= order[index + 1];
        end
        if (queue_pop && index == int'(order_count) - int'(order_pop)) begin
          order[index] <= order_entry;
        end
      end
    end
  end

  // result port, three beats a command
  // The two data beats are staged while no message is under way, so res_ready only selects the next beat. The
  // order entry and the result leave their queues one cycle after the header is loaded, before the third beat.
  assign res_valid = res_valid_reg & reset_n;
  assign res_advance = ~res_valid_reg | res_ready;
  assign res_continue = res_valid_reg & (res_beat != 2'd2);
  assign res_start = res_advance & ~res_continue & order_ready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      res_second <= '0;
      res_third <= '0;
    end else if (!res_continue) begin
      if (order_head.evaluate) begin
        res_second <= result_queue[0][63:0];
        res_third <= result_queue[0][127:64];
      end else begin
        res_second <= '0;
        res_third <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      res_valid_reg <= 1'b0;
      res_data <= '0;
      res_beat <= '0;
      res_evaluate <= 1'b0;
    end else if (res_advance) begin
      if (res_continue) begin
        res_beat <= res_beat + 2'd1;
        if (res_beat == 2'd0) begin
          res_data <= res_second;
        end else begin
          res_data <= res_third;
        end
      end else if (order_ready) begin
        res_valid_reg <= 1'b1;
        res_beat <= '0;
        res_evaluate <= order_head.evaluate;
        res_data <= {36'd0, order_head.header};
      end else begin
        res_valid_reg <= 1'b0;
      end
    end
  end

  // port events, registered before they reach the queues and counters
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      res_started <= 1'b0;
      header_error_seen <= 1'b0;
      rejected_seen <= 1'b0;
      group_finished <= 1'b0;
    end else begin
      res_started <= res_start;
      header_error_seen <= header_error;
      rejected_seen <= command_valid && command_status != STATUS_OK;
      group_finished <= res_ready & res_valid_reg & (res_beat == 2'd2) & res_evaluate;
    end
  end

  // status counters
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      header_error_count <= '0;
      rejected_count <= '0;
      group_count <= '0;
    end else begin
      if (clear_header_errors) begin
        header_error_count <= '0;
      end else if (header_error_seen && header_error_count != 16'hFFFF) begin
        header_error_count <= header_error_count + 16'd1;
      end
      if (clear_rejected) begin
        rejected_count <= '0;
      end else if (rejected_seen && rejected_count != 16'hFFFF) begin
        rejected_count <= rejected_count + 16'd1;
      end
      if (group_finished) begin
        group_count <= group_count + 32'd1;
      end
    end
  end

  assign busy = command_valid
              | (queue_count != 3'd0)
              | (order_count != 3'd0)
              | res_valid_reg
              | (recon_count != 4'd0)
              | recon_slot_valid
              | (recon_outstanding != 2'd0)
              | gram_slot_valid
              | (gram_outstanding != 2'd0)
              | (buffer_state[0] != BUFFER_FREE)
              | (buffer_state[1] != BUFFER_FREE)
              | inv_slot_valid
              | gram_read_pending
              | (reduce_count != 2'd0)
              | (result_count != 2'd0)
              | readout_active
              | (readout_credits_used != 3'd0)
              | (skid_count != 3'd0)
              | vec_taken
              | (readouts_finished != 3'd0)
              | res_started
              | header_error_seen
              | rejected_seen
              | group_finished;

  assign inv_active = inv_slot_valid | (reduce_count != 2'd0);

  assign units_idle = ~busy & ~ingest_busy & ~recon_busy;

  always_comb begin
    for (int station = 0; station < 8; station++) begin
      if (!has_report[station]) begin
        status_stations[2*station +: 2] = 2'd0;
      end else if (station_updating[station]) begin
        status_stations[2*station +: 2] = 2'd1;
      end else begin
        status_stations[2*station +: 2] = 2'd3;
      end
    end
    status_stations[16] = (queue_count == 3'd0) && !command_valid;
    status_stations[17] = units_idle;
  end

  assign status_errors = {rejected_count, header_error_count};
  assign status_groups = group_count;

endmodule
