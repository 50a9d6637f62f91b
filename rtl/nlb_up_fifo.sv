// Uplink buffer of one tile

module nlb_up_fifo (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         push,
  input  logic [2:0]   push_kind,
  input  logic [127:0] push_data,
  input  logic         pop,
  output logic         head_valid,
  output logic [2:0]   head_kind,
  output logic [127:0] head_data,
  output logic         ready
);

  // Five entries hold every beat that can still arrive after ready falls. The permission takes
  // one cycle to the stage and one into the tile port register, and a beat one through the tile
  // output register and one back into the stage.
  localparam int DEPTH = 5;

  logic [2:0]   kinds [DEPTH];
  logic [127:0] entries [DEPTH];
  logic [2:0]   write_index;
  logic [2:0]   read_index;
  logic [2:0]   count;
  logic [1:0]   history;

  // step the ring pointers
  function automatic logic [2:0] next_index(input logic [2:0] index);
    return (index == 3'(DEPTH - 1)) ? 3'd0 : index + 3'd1;
  endfunction

  always_ff @(posedge clk) begin
    if (push) begin
      kinds[write_index] <= push_kind;
      entries[write_index] <= push_data;
    end
  end

  // count entries and beats still in flight
  logic [2:0] count_next;
  logic [2:0] in_flight;
  logic [3:0] demand;

  assign count_next = count + {2'd0, push} - {2'd0, pop};
  assign in_flight = {2'd0, history[0]} + {2'd0, history[1]} + {2'd0, ready};
  assign demand = {1'b0, count_next} + {1'b0, in_flight} + 4'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= 3'd0;
      read_index <= 3'd0;
      count <= 3'd0;
      history <= 2'd0;
      ready <= 1'b0;
    end else begin
      if (push) begin
        write_index <= next_index(write_index);
      end
      if (pop) begin
        read_index <= next_index(read_index);
      end
      count <= count_next;
      history <= {history[0], ready};
      ready <= (demand <= 4'(DEPTH));
    end
  end

  assign head_valid = (count != 3'd0);

  // read the head, the pointer never passes the last entry
  always_comb begin
    head_kind = kinds[0];
    head_data = entries[0];
    for (int index = 1; index < DEPTH; index++) begin
      if (read_index == 3'(index)) begin
        head_kind = kinds[index];
        head_data = entries[index];
      end
    end
  end

endmodule
