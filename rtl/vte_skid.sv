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
  logic [WIDTH-1:0] tail_data;
  logic             take;
  logic             head_load;
  logic             tail_load;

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
    end else begin
      count <= count_next;
    end
  end

  // ENTRIES
  assign head_load = (push && (count == 2'd0 || (count == 2'd1 && take))) || (take && count == 2'd2);
  assign tail_load = push && ((count == 2'd1 && !take) || (count == 2'd2 && take));

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_data <= (count == 2'd2) ? tail_data : push_data;
    end
    if (tail_load) begin
      tail_data <= push_data;
    end
  end

endmodule
