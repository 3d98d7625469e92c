// Two-entry descriptor queue on the core side

module prase_descriptor_queue
  import prase_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        push,
  input  descriptor_t push_desc,
  input  logic        pop,
  output logic        head_valid,
  output descriptor_t head
);

  descriptor_t entry [2];
  logic [1:0] count;
  logic take;

  // a pop of an empty queue is ignored
  assign take = pop && count != 2'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else if (clear) begin
      count <= '0;
    end else begin
      count <= count + {1'b0, push} - {1'b0, take};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry[0] <= '0;
      entry[1] <= '0;
    end else begin
      if (take) begin
        entry[0] <= (push && count == 2'd1) ? push_desc : entry[1];
      end else if (push && count == 2'd0) begin
        entry[0] <= push_desc;
      end
      if (push && (take ? count == 2'd2 : count == 2'd1)) begin
        entry[1] <= push_desc;
      end
    end
  end

  assign head_valid = count != 2'd0;
  assign head = entry[0];

  // credits keep the queue from overflowing
  assert property (@(posedge clk) disable iff (!rst_n)
    !(push && !clear && count == 2'd2 && !take));

endmodule
