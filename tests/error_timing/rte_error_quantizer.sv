`timescale 1ns/1ps

module rte_error_quantizer
  import rte_error_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  longint       edge_number,
  input  int           latency,
  input  logic         accept,
  input  int           fault_kind,
  input  logic [1:0]   fault_tag,

  input  logic         coef_valid,
  output logic         coef_ready,
  input  logic [255:0] coef_data,
  input  logic [1:0]   coef_tag,
  input  logic [1:0]   coef_region,
  input  logic         coef_last,

  output logic         dq_valid,
  input  logic         dq_ready,
  output logic [255:0] dq_data,
  output logic [15:0]  dq_rate,
  output logic [1:0]   dq_tag,
  output logic [1:0]   dq_region,
  output logic         dq_last,
  output logic         dq_wrong
);

  logic [255:0] beat_data [$];
  logic [1:0]   beat_tag [$];
  logic [1:0]   beat_region [$];
  logic         beat_last [$];
  bit           beat_first [$];
  longint       beat_eligible [$];
  int           region_beats;
  bit           armed;
  bit           taken;
  bit           lone_pending;
  bit           lone_offered;
  logic [1:0]   lone_tag;

  task automatic clear();
    beat_data.delete();
    beat_tag.delete();
    beat_region.delete();
    beat_last.delete();
    beat_first.delete();
    beat_eligible.delete();
    region_beats = 0;
    armed = 1'b1;
    coef_ready <= 1'b0;
    if (!lone_offered) begin
      dq_valid <= 1'b0;
      dq_wrong <= 1'b0;
    end
  endtask

  // one beat of a region that was never sent, offered at once and kept
  // offered through a core reset until it is taken
  function automatic void add_lone(input int tag);
    lone_pending = 1'b1;
    lone_tag = 2'(tag);
  endfunction

  task automatic offer_lone();
    lone_pending = 1'b0;
    lone_offered = 1'b1;
    dq_valid <= 1'b1;
    dq_data <= '0;
    dq_tag <= lone_tag;
    dq_region <= 2'd0;
    dq_last <= 1'b1;
    dq_rate <= 16'h0140;
    dq_wrong <= 1'b1;
  endtask

  function automatic bit empty();
    return beat_data.size() == 0 && !lone_pending && !lone_offered;
  endfunction

  initial begin
    dq_data = '0;
    dq_rate = '0;
    dq_tag = '0;
    dq_region = '0;
    dq_last = 1'b0;
    dq_valid = 1'b0;
    dq_wrong = 1'b0;
    coef_ready = 1'b0;
    region_beats = 0;
    armed = 1'b1;
    lone_pending = 1'b0;
    lone_offered = 1'b0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      clear();
      if (lone_pending && !lone_offered) begin
        offer_lone();
      end
    end else begin

      // coefficient beat taken
      if (coef_valid && coef_ready) begin
        beat_data.push_back(coef_data);
        beat_tag.push_back(coef_tag);
        beat_region.push_back(coef_region);
        beat_last.push_back(coef_last);
        beat_first.push_back(region_beats == 0);
        beat_eligible.push_back(NEVER);
        region_beats++;

        // a region is returned whole, a fixed time after its last beat
        if (coef_last) begin
          for (int index = beat_eligible.size() - region_beats; index < beat_eligible.size(); index++) begin
            beat_eligible[index] = edge_number + longint'(latency);
          end
          region_beats = 0;
        end
      end

      // dequantized beat taken
      taken = dq_valid && dq_ready;
      if (taken && lone_offered) begin
        lone_offered = 1'b0;
        dq_valid <= 1'b0;
        dq_wrong <= 1'b0;
      end else if (taken) begin
        void'(beat_data.pop_front());
        void'(beat_tag.pop_front());
        void'(beat_region.pop_front());
        void'(beat_last.pop_front());
        void'(beat_first.pop_front());
        void'(beat_eligible.pop_front());
        dq_valid <= 1'b0;
        dq_wrong <= 1'b0;
      end

      // next beat, with the fault on the first beat of the chosen cu
      if ((!dq_valid || taken) && lone_pending) begin
        offer_lone();
      end else if ((!dq_valid || taken) && beat_data.size() > 0 && beat_eligible[0] <= edge_number) begin
        dq_valid <= 1'b1;
        dq_data <= beat_data[0];
        dq_tag <= beat_tag[0];
        dq_region <= beat_region[0];
        dq_last <= beat_last[0];
        dq_rate <= 16'h0140 + 16'(beat_tag[0]);
        dq_wrong <= 1'b0;
        if (armed && fault_kind != FAULT_NONE && beat_first[0] && beat_tag[0] == fault_tag) begin
          case (fault_kind)
            FAULT_TAG: dq_tag <= beat_tag[0] ^ 2'd1;
            FAULT_REGION: dq_region <= beat_region[0] ^ 2'd1;
            default: dq_last <= !beat_last[0];
          endcase
          dq_wrong <= 1'b1;
          armed = 1'b0;
        end
      end

      coef_ready <= accept;
    end
  end

endmodule
