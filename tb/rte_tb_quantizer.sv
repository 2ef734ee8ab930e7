module rte_tb_quantizer
  import rte_tb_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  longint              edge_number,
  input  quantizer_settings_t settings,
  input  int                  inject_requests,
  input  int                  inject_kind,
  output int                  inject_done,

  input  logic                coef_valid,
  output logic                coef_ready,
  input  logic [255:0]        coef_data,
  input  logic [1:0]          coef_tag,
  input  logic [1:0]          coef_region,
  input  logic                coef_last,

  output logic                dq_valid,
  input  logic                dq_ready,
  output logic [255:0]        dq_data,
  output logic [15:0]         dq_rate,
  output logic [1:0]          dq_tag,
  output logic [1:0]          dq_region,
  output logic                dq_last,
  output logic                dq_wrong
);

  logic [255:0] beat_data [$];
  logic [1:0]   beat_tag [$];
  logic [1:0]   beat_region [$];
  logic         beat_last [$];
  longint       beat_eligible [$];
  int           beat_shift [$];
  bit           beat_noise [$];
  logic [15:0]  beat_rate [$];

  int unsigned  state;
  int           region_beats;
  int           region_shift;
  bit           region_noise;
  logic [15:0]  region_rate;
  int           held;
  int           stall_left;
  int           dq_stall_left;
  bit           region_start;
  bit           ready_draw;

  function automatic int unsigned draw();
    state = xorshift(state);
    return state;
  endfunction

  function automatic int draw_range(input int low, input int high);
    return low + int'(draw() % (high - low + 1));
  endfunction

  function automatic bit draw_percent(input int percent);
    return draw_range(0, 99) < percent;
  endfunction

  function automatic logic [255:0] dequantize(input logic [255:0] data, input int shift, input bit noise);
    logic [255:0] result;
    int value;

    for (int position = 0; position < 16; position++) begin
      value = sample_of(data[16*position +: 16]);
      if (noise) begin
        value = int'(draw() % 65536) - 32768;
      end else begin
        value = (value >>> shift) <<< shift;
      end
      result[16*position +: 16] = sample_bits(value);
    end
    return result;
  endfunction

  task automatic clear();
    beat_data.delete();
    beat_tag.delete();
    beat_last.delete();
    beat_region.delete();
    beat_eligible.delete();
    beat_shift.delete();
    beat_noise.delete();
    beat_rate.delete();
    region_beats = 0;
    held = 0;
    stall_left = 0;
    dq_stall_left = 0;
    region_start = 1'b1;
    coef_ready <= 1'b0;
    dq_valid <= 1'b0;
    dq_wrong <= 1'b0;
  endtask

  initial begin
    state = 1;
    inject_done = 0;
    region_shift = 0;
    region_noise = 1'b0;
    region_rate = '0;
    dq_data = '0;
    dq_rate = '0;
    dq_tag = '0;
    dq_region = '0;
    dq_last = 1'b0;
    coef_ready = 1'b0;
    dq_valid = 1'b0;
    dq_wrong = 1'b0;
    region_beats = 0;
    held = 0;
    stall_left = 0;
    dq_stall_left = 0;
    region_start = 1'b1;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      clear();
      state = settings.seed;
    end else begin

      // coefficient beat taken
      if (coef_valid && coef_ready) begin
        if (region_beats == 0) begin
          region_shift = draw_range(0, 5);
          region_noise = draw_percent(int'(settings.noise_percent));
          region_rate = 16'(draw());
        end
        beat_data.push_back(coef_data);
        beat_tag.push_back(coef_tag);
        beat_region.push_back(coef_region);
        beat_last.push_back(coef_last);
        beat_shift.push_back(region_shift);
        beat_noise.push_back(region_noise);
        beat_rate.push_back(region_rate);
        beat_eligible.push_back(settings.streaming ? edge_number + longint'(settings.latency) : 64'h7fffffffffffffff);
        held++;
        region_beats++;

        // a whole region becomes eligible together
        if (coef_last) begin
          if (!settings.streaming) begin
            for (int index = beat_eligible.size() - region_beats; index < beat_eligible.size(); index++) begin
              beat_eligible[index] = edge_number + longint'(settings.latency);
            end
          end
          region_beats = 0;
        end
      end

      // dequantized beat taken
      if (dq_valid && dq_ready) begin
        region_start = dq_last;
        void'(beat_data.pop_front());
        void'(beat_tag.pop_front());
        void'(beat_region.pop_front());
        void'(beat_last.pop_front());
        void'(beat_eligible.pop_front());
        void'(beat_shift.pop_front());
        void'(beat_noise.pop_front());
        void'(beat_rate.pop_front());
        held--;
        dq_valid <= 1'b0;
        dq_wrong <= 1'b0;
      end

      // output stalls
      if (dq_stall_left > 0) begin
        dq_stall_left--;
      end else if (settings.stall_per_mille != 0 && draw_range(0, 999) < int'(settings.stall_per_mille)) begin
        dq_stall_left = draw_range(1, int'(settings.stall_length));
      end
      if (stall_left > 0) begin
        stall_left--;
      end else if (settings.stall_per_mille != 0 && draw_range(0, 999) < int'(settings.stall_per_mille)) begin
        stall_left = draw_range(1, int'(settings.stall_length));
      end

      // offer the next dequantized beat
      if ((!dq_valid || dq_ready) && beat_data.size() > 0 && beat_eligible[0] <= edge_number
          && dq_stall_left == 0 && !draw_percent(int'(settings.gap_percent))) begin
        dq_valid <= 1'b1;
        dq_data <= dequantize(beat_data[0], beat_shift[0], beat_noise[0]);
        dq_tag <= beat_tag[0];
        dq_region <= beat_region[0];
        dq_last <= beat_last[0];
        dq_wrong <= 1'b0;

        // the rate is read only with the last beat, so other beats carry noise
        dq_rate <= beat_last[0] ? beat_rate[0] : 16'(draw());

        if (region_start && inject_done < inject_requests) begin
          if (inject_kind == 0) begin
            dq_tag <= beat_tag[0] ^ 2'd1;
          end else begin
            dq_region <= beat_region[0] ^ 2'd1;
          end
          dq_wrong <= 1'b1;
          inject_done++;
        end
        region_start = 1'b0;
      end

      ready_draw = draw_percent(int'(settings.ready_percent));
      coef_ready <= (settings.capacity == 0 || held < int'(settings.capacity)) && stall_left == 0 && ready_draw;
    end
  end

endmodule
