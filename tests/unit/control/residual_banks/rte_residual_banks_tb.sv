`timescale 1ns/1ps

module rte_residual_banks_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic reset_active = 1'b1;
  logic scan_en = 1'b0;

  logic         write_valid = 1'b0;
  logic [1:0]   write_bank = '0;
  logic [7:0]   write_address = '0;
  logic [63:0]  write_data = '0;
  logic         write_grant;
  logic         stream_command_valid = 1'b0;
  logic         stream_command_ready;
  logic [1:0]   stream_slot = '0;
  logic [2:0]   stream_x_word = '0;
  logic [2:0]   stream_y_quad = '0;
  logic [2:0]   stream_log2_width = '0;
  logic [2:0]   stream_log2_height = '0;
  logic         stream_valid;
  logic         stream_ready = 1'b0;
  logic [255:0] stream_data;
  logic         distortion_read_valid = 1'b0;
  logic [1:0]   distortion_read_bank = '0;
  logic [7:0]   distortion_read_address = '0;
  logic         distortion_read_grant;
  logic [63:0]  distortion_read_data;

  rte_residual_banks dut (.*);

  always #0.5 clk = !clk;

  always @(posedge clk) begin
    reset_active <= !rst_n;
  end

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $error("%s", what);
    end
  endtask

  // the address map of the specification: word 128*(s mod 2) + 8*(y/2) + x/4
  // of bank 2*(s/2) + (y mod 2)
  function automatic logic [1:0] bank_of(input int slot, input int y);
    return 2'(2 * (slot / 2) + (y % 2));
  endfunction

  function automatic logic [7:0] address_of(input int slot, input int y, input int x);
    return 8'(128 * (slot % 2) + 8 * (y / 2) + x / 4);
  endfunction

  // a word names its own position, so a read of the wrong word shows
  function automatic logic [63:0] word_of(input int slot, input int y, input int x, input int generation);
    return {16'(generation), 16'(slot), 16'(y), 16'(x)};
  endfunction

  logic [63:0] shadow [4][256];
  int generation = 0;

  // writes
  logic [1:0]  write_queue_bank [$];
  logic [7:0]  write_queue_address [$];
  logic [63:0] write_queue_data [$];
  int writes_done = 0;
  int write_wait = 0;
  int write_wait_max = 0;

  // distortion reads
  logic [1:0]  read_queue_bank [$];
  logic [7:0]  read_queue_address [$];
  logic [63:0] read_expected [$];
  logic [63:0] read_pipe [2];
  logic        read_pipe_valid [2];
  int reads_done = 0;

  // forward stream
  int stream_slot_queue [$];
  int stream_x_queue [$];
  int stream_y_queue [$];
  int stream_width_queue [$];
  int stream_height_queue [$];
  logic [63:0] stream_expected [$];
  int beats_done = 0;
  int ready_percent = 100;

  // The forward read of a cycle is taken from the bank pins, which is what
  // the priority is judged against.
  function automatic bit forward_read_on(input logic [1:0] bank);
    return dut.forward_valid && dut.forward_bank == bank;
  endfunction

  always @(posedge clk) begin
    if (rst_n) begin
      // arbitration
      check(distortion_read_grant == (distortion_read_valid && !forward_read_on(distortion_read_bank)),
            $sformatf("distortion grant %b with bank %0d", distortion_read_grant, distortion_read_bank));
      check(write_grant == (write_valid && !forward_read_on(write_bank)
                            && !(distortion_read_valid && distortion_read_bank == write_bank)),
            $sformatf("write grant %b with bank %0d", write_grant, write_bank));

      // read data two cycles after the grant
      if (read_pipe_valid[1]) begin
        check(distortion_read_data == read_pipe[1],
              $sformatf("distortion read %h, expected %h", distortion_read_data, read_pipe[1]));
        reads_done++;
      end
      read_pipe_valid[1] <= read_pipe_valid[0];
      read_pipe[1] <= read_pipe[0];
      read_pipe_valid[0] <= distortion_read_grant;
      read_pipe[0] <= shadow[distortion_read_bank][distortion_read_address];

      // stream beats
      if (stream_valid && stream_ready) begin
        for (int word = 0; word < 4; word++) begin
          check(stream_expected.size() > 0 && stream_data[64*word +: 64] == stream_expected[0],
                $sformatf("stream word %h, expected %h", stream_data[64*word +: 64], stream_expected[0]));
          void'(stream_expected.pop_front());
        end
        beats_done++;
      end
      stream_ready <= ($urandom_range(0, 99) < ready_percent);

      // commands to the read stream
      if (stream_command_valid && stream_command_ready) begin
        stream_command_valid <= 1'b0;
      end
      if (!(stream_command_valid && !stream_command_ready) && stream_slot_queue.size() > 0) begin
        stream_slot <= 2'(stream_slot_queue[0]);
        stream_x_word <= 3'(stream_x_queue[0] / 4);
        stream_y_quad <= 3'(stream_y_queue[0] / 4);
        stream_log2_width <= 3'($clog2(stream_width_queue[0]));
        stream_log2_height <= 3'($clog2(stream_height_queue[0]));
        stream_command_valid <= 1'b1;
        void'(stream_slot_queue.pop_front());
        void'(stream_x_queue.pop_front());
        void'(stream_y_queue.pop_front());
        void'(stream_width_queue.pop_front());
        void'(stream_height_queue.pop_front());
      end

      // distortion read requests hold until granted
      if (distortion_read_valid && distortion_read_grant) begin
        distortion_read_valid <= 1'b0;
      end
      if (!(distortion_read_valid && !distortion_read_grant) && read_queue_bank.size() > 0) begin
        distortion_read_bank <= read_queue_bank.pop_front();
        distortion_read_address <= read_queue_address.pop_front();
        distortion_read_valid <= 1'b1;
      end

      // write requests hold until granted
      if (write_valid) begin
        write_wait++;
        if (write_wait > write_wait_max) write_wait_max = write_wait;
      end
      if (write_valid && write_grant) begin
        shadow[write_bank][write_address] = write_data;
        write_valid <= 1'b0;
        writes_done++;
        write_wait = 0;
      end
      if (!(write_valid && !write_grant) && write_queue_bank.size() > 0) begin
        write_bank <= write_queue_bank.pop_front();
        write_address <= write_queue_address.pop_front();
        write_data <= write_queue_data.pop_front();
        write_valid <= 1'b1;
      end
    end
  end

  // a CU written by residual writes, in any order of rows
  task automatic queue_cu_writes(input int slot, input int width, input int height);
    for (int y = 0; y < height; y++) begin
      for (int x = 0; x < width; x += 4) begin
        write_queue_bank.push_back(bank_of(slot, y));
        write_queue_address.push_back(address_of(slot, y, x));
        write_queue_data.push_back(word_of(slot, y, x, generation));
      end
    end
  endtask

  task automatic queue_region_stream(input int slot, input int x0, input int y0, input int width, input int height);
    stream_slot_queue.push_back(slot);
    stream_x_queue.push_back(x0);
    stream_y_queue.push_back(y0);
    stream_width_queue.push_back(width);
    stream_height_queue.push_back(height);
    for (int y = y0; y < y0 + height; y++) begin
      for (int x = x0; x < x0 + width; x += 4) begin
        stream_expected.push_back(word_of(slot, y, x, generation));
      end
    end
  endtask

  task automatic queue_region_reads(input int slot, input int x0, input int y0, input int width, input int height);
    for (int y = y0; y < y0 + height; y++) begin
      for (int x = x0; x < x0 + width; x += 4) begin
        read_queue_bank.push_back(bank_of(slot, y));
        read_queue_address.push_back(address_of(slot, y, x));
      end
    end
  endtask

  task automatic wait_idle();
    while (write_queue_bank.size() > 0 || write_valid || read_queue_bank.size() > 0 || distortion_read_valid
           || stream_expected.size() > 0 || stream_command_valid || stream_slot_queue.size() > 0) begin
      @(posedge clk);
    end
    repeat (4) @(posedge clk);
  endtask

  initial begin
    int width;
    int height;
    int x0;
    int y0;
    int slot;
    int other;
    int y;
    int x;

    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);

    // fill all four slots with full 32x32 CUs
    for (slot = 0; slot < 4; slot++) begin
      queue_cu_writes(slot, 32, 32);
    end
    wait_idle();
    check(writes_done == 4 * 256, $sformatf("%0d writes done", writes_done));

    // regions of every size and origin, streamed while the distortion reads
    // and residual writes of a new generation compete for the same banks
    for (int round = 0; round < 400; round++) begin
      slot = $urandom_range(0, 3);
      width = 4 << $urandom_range(0, 3);
      height = 4 << $urandom_range(0, 3);
      x0 = $urandom_range(0, (32 - width) / 4) * 4;
      y0 = $urandom_range(0, (32 - height) / 4) * 4;
      ready_percent = (round % 3 == 0) ? 30 : 100;
      queue_region_stream(slot, x0, y0, width, height);
      queue_region_reads((slot + round) % 4, x0, y0, width, height);
      for (int word = 0; word < 16; word++) begin
        other = $urandom_range(0, 3);
        y = $urandom_range(0, 31);
        x = $urandom_range(0, 7) * 4;
        write_queue_bank.push_back(bank_of(other, y));
        write_queue_address.push_back(address_of(other, y, x));
        write_queue_data.push_back(word_of(other, y, x, generation));
      end
      if (round % 25 == 24) begin
        wait_idle();
        generation++;
        for (other = 0; other < 4; other++) begin
          queue_cu_writes(other, 32, 32);
        end
        wait_idle();
      end
    end
    wait_idle();

    // every bank at once: a 4-wide region alternates between the even and
    // odd bank, with rewrites of the same words behind it
    for (slot = 0; slot < 4; slot++) begin
      queue_region_stream(slot, 8, 0, 4, 32);
      queue_region_reads(slot ^ 1, 0, 0, 32, 4);
      queue_cu_writes(slot ^ 2, 32, 8);
    end
    wait_idle();

    check(stream_expected.size() == 0 && read_queue_bank.size() == 0, "stream or reads left over");
    $display("beats %0d, distortion reads %0d, writes %0d, longest write wait %0d cycles",
             beats_done, reads_done, writes_done, write_wait_max);
    $display("residual_banks: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "residual banks test failed");
    end
    $finish;
  end

  initial begin
    #1000000;
    $fatal(1, "residual banks test: watchdog");
  end

endmodule
