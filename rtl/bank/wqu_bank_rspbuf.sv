// Response buffer of the bank (B5). Responses are kept in grant order in four columns
// of ROWS entries, the group of B4 being written at the tail every cycle. The two
// oldest of buffer and B4 group move into the output lane registers. A response never
// goes to a lane while the other lane's register keeps one for the same port, so the
// two registers never hold one port at once. One that leaves in this cycle does not
// block, because the top's lane buffers hold each entry behind the older ones of its
// port in the sibling lane.
module wqu_bank_rspbuf #(
  parameter int ROWS = 3
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [3:0]       r4_valid,
  input  logic [3:0][2:0]  r4_port,
  input  logic [3:0][6:0]  r4_tag,
  input  logic [3:0][1:0]  r4_status,
  input  logic [3:0][5:0]  r4_granted,
  input  logic [3:0][31:0] r4_old,
  input  logic [3:0]       r4_staged,
  input  logic [3:0]       r4_bank,
  input  logic [63:0]      desc0_rdata,
  input  logic [63:0]      desc1_rdata,

  output logic             rsp0_valid,
  input  logic             rsp0_ready,
  output logic [114:0]     rsp0_data,
  output logic             rsp1_valid,
  input  logic             rsp1_ready,
  output logic [114:0]     rsp1_data,

  output logic [1:0]       moved
);

  localparam int RW = $clog2(ROWS + 1);
  localparam int OW = $clog2(4 * ROWS + 1);

  logic [114:0] store_q [ROWS][4];
  logic [RW-1:0] write_row_q;
  logic [1:0]    write_col_q;
  logic [RW-1:0] read_row_q;
  logic [1:0]    read_col_q;
  logic [OW-1:0] held_q;

  logic [3:0][114:0] group;
  logic [2:0]        group_size;
  logic [3:0][114:0] column_in;
  logic [3:0]        column_we;
  logic [RW-1:0]     column_row [4];
  logic [3:0][114:0] column_out;

  logic [114:0] first;
  logic [114:0] second;
  logic         first_valid;
  logic         second_valid;
  logic         free0;
  logic         free1;
  logic         first_to0;
  logic         first_to1;
  logic         second_to0;
  logic         second_to1;

  function automatic logic [RW-1:0] row_after(input logic [RW-1:0] row);
    return row == RW'(ROWS - 1) ? '0 : row + RW'(1);
  endfunction

  // Responses of the B4 group with their descriptors
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      group[k][114:112] = r4_port[k];
      group[k][111] = r4_staged[k];
      group[k][110:109] = r4_status[k];
      group[k][108:102] = r4_tag[k];
      group[k][101:96] = r4_granted[k];
      group[k][95:64] = r4_old[k];
      group[k][63:0] = r4_staged[k] ? (r4_bank[k] ? desc1_rdata : desc0_rdata) : 64'd0;
    end
    group_size = 3'(r4_valid[0]) + 3'(r4_valid[1]) + 3'(r4_valid[2]) + 3'(r4_valid[3]);
  end

  // Tail: response k goes to column write_col + k
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      column_in[c] = group[2'(c) - write_col_q];
      column_we[c] = r4_valid[2'(c) - write_col_q];
      column_row[c] = 2'(c) >= write_col_q ? write_row_q : row_after(write_row_q);
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < ROWS; r++) begin
      for (int c = 0; c < 4; c++) begin
        if (column_we[c] && column_row[c] == RW'(r)) begin
          store_q[r][c] <= column_in[c];
        end
      end
    end
  end

  // Head: the two oldest of buffer and B4 group
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      column_out[c] = store_q[2'(c) >= read_col_q ? read_row_q : row_after(read_row_q)][c];
    end
    first = held_q != '0 ? column_out[read_col_q] : group[0];
    if (held_q >= OW'(2)) begin
      second = column_out[read_col_q + 2'd1];
    end else if (held_q == OW'(1)) begin
      second = group[0];
    end else begin
      second = group[1];
    end
    first_valid = held_q != '0 || r4_valid[0];
    second_valid = held_q >= OW'(2) || (held_q == OW'(1) && r4_valid[0]) || r4_valid[1];
  end

  // Lane choice
  assign free0 = !rsp0_valid || rsp0_ready;
  assign free1 = !rsp1_valid || rsp1_ready;
  assign first_to0 = first_valid && free0
                     && !(rsp1_valid && !rsp1_ready && rsp1_data[114:112] == first[114:112]);
  assign first_to1 = first_valid && !first_to0 && free1
                     && !(rsp0_valid && !rsp0_ready && rsp0_data[114:112] == first[114:112]);
  assign second_to1 = first_to0 && second_valid && free1 && second[114:112] != first[114:112]
                      && !(rsp0_valid && !rsp0_ready && rsp0_data[114:112] == second[114:112]);
  assign second_to0 = first_to1 && second_valid && free0 && second[114:112] != first[114:112]
                      && !(rsp1_valid && !rsp1_ready && rsp1_data[114:112] == second[114:112]);
  assign moved = 2'(first_to0 || first_to1) + 2'(second_to0 || second_to1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_row_q <= '0;
      write_col_q <= 2'd0;
      read_row_q <= '0;
      read_col_q <= 2'd0;
      held_q <= '0;
      rsp0_valid <= 1'b0;
      rsp1_valid <= 1'b0;
    end else begin
      if (3'(write_col_q) + group_size >= 3'd4) begin
        write_row_q <= row_after(write_row_q);
      end
      write_col_q <= write_col_q + 2'(group_size);
      if (3'(read_col_q) + 3'(moved) >= 3'd4) begin
        read_row_q <= row_after(read_row_q);
      end
      read_col_q <= read_col_q + moved;
      held_q <= held_q + OW'(group_size) - OW'(moved);
      rsp0_valid <= first_to0 || second_to0 || (rsp0_valid && !rsp0_ready);
      rsp1_valid <= first_to1 || second_to1 || (rsp1_valid && !rsp1_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (first_to0) begin
      rsp0_data <= first;
    end else if (second_to0) begin
      rsp0_data <= second;
    end
    if (first_to1) begin
      rsp1_data <= first;
    end else if (second_to1) begin
      rsp1_data <= second;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (held_q <= OW'(4 * ROWS));
    end
  end

endmodule
