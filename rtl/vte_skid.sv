// Two-entry skid buffer behind a registered-ready port.
module vte_skid #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic [1:0]       count_next
);

  logic [1:0]       count;
  logic             write_slot;
  logic             read_slot;
  logic [WIDTH-1:0] entry [2];
  logic             take;

  assign head_valid = (count != 2'd0);
  assign take = pop && head_valid;

  // OCCUPANCY
  always_comb begin
    case ({push, take})
      2'b10:   count_next = count + 2'd1;
      2'b01:   count_next = count - 2'd1;
      default: count_next = count;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= 2'd0;
      write_slot <= 1'b0;
      read_slot <= 1'b0;
    end else begin
      count <= count_next;
      if (push) begin
        write_slot <= !write_slot;
      end
      if (take) begin
        read_slot <= !read_slot;
      end
    end
  end

  // ENTRIES
  // The free entry at write_slot loads the port data in every cycle, valid or
  // not, so that the port's valid never reaches the data flops' enables and
  // the 300 ps input budget covers only a wire and a mux.
  always_ff @(posedge clk) begin
    if (count != 2'd2) begin
      entry[write_slot] <= push_data;
    end
  end

  assign head_data = entry[read_slot];

endmodule
