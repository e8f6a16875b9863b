// ----------------------------------------------------------------------------
// tm_refcnt_fifo.sv : count operation FIFO of one port at one bank
// ----------------------------------------------------------------------------

module tm_refcnt_fifo #(
  parameter int WIDTH = 11
) (
  input  logic             clk_core,
  input  logic             core_rst_n,

  // Write side, from the port's send register
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,

  // Read side, to the bank arbitration
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic             pop
);

  // The port never sends without a credit, so a push always finds its entry
  // free and the FIFO needs no full flag.
  localparam int DEPTH = 4;

  logic [WIDTH-1:0] entry [DEPTH];
  logic [DEPTH-1:0] entry_valid;
  logic [1:0]       write_pointer;
  logic [1:0]       read_pointer;

  assign head_valid = entry_valid[read_pointer];
  assign head_data  = entry[read_pointer];

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      entry_valid   <= '0;
      write_pointer <= '0;
      read_pointer  <= '0;
    end else begin
      for (int index = 0; index < DEPTH; index++) begin
        if (push && write_pointer == 2'(index)) begin
          entry_valid[index] <= 1'b1;
        end else if (pop && read_pointer == 2'(index)) begin
          entry_valid[index] <= 1'b0;
        end
      end
      write_pointer <= write_pointer + 2'(push);
      read_pointer  <= read_pointer + 2'(pop);
    end
  end

  always_ff @(posedge clk_core) begin
    for (int index = 0; index < DEPTH; index++) begin
      if (push && write_pointer == 2'(index)) begin
        entry[index] <= push_data;
      end
    end
  end

endmodule
