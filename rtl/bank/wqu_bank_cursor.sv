// Cursor update of the bank (B2 and B3). B2 registers the cursor word, already taken
// from an older update still in flight where one exists, and compares A with every
// subset sum of the group's claim counts, so that B3 starts its grant decision from
// registers. The cursor register holds C and A = P - C as a base plus a small step,
// the counts granted or published, and is resolved by adds off the loop.
//
// A group right behind an update of its own queue takes its cursors from the cursor
// register. B2 takes its compares against the A that the group ahead starts from, and
// B3 adds the change that group made to A, which is the step of the cursor register.
// So every group is decided in its one cycle in B3, whatever A is.
module wqu_bank_cursor (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             g1_valid,
  input  logic [1:0]       g1_kind,
  input  logic [6:0]       g1_queue,
  input  logic [3:0]       g1_slots,
  input  logic [3:0][5:0]  g1_count,
  input  logic [3:0][6:0]  g1_tag,
  input  logic [3:0][2:0]  g1_port,
  input  logic [63:0]      cursor_rdata,
  input  logic [63:0]      config_rdata,

  input  logic             cfg_cursor_write,
  input  logic             cfg_cursor_word,
  input  logic [31:0]      cfg_wdata,

  output logic             d1_valid,
  output logic [6:0]       d1_queue,
  output logic [31:0]      d1_c,
  output logic [31:0]      d1_a,
  output logic             d1_published,

  output logic             g3_valid,
  output logic [1:0]       g3_kind,
  output logic [6:0]       g3_queue,
  output logic [3:0]       g3_slots,
  output logic [3:0][5:0]  g3_count,
  output logic [3:0][6:0]  g3_tag,
  output logic [3:0][2:0]  g3_port,
  output logic [3:0]       g3_grant,
  output logic [15:1][7:0] g3_sums,
  output logic [31:0]      g3_c,
  output logic [31:0]      g3_a,
  output logic [42:0]      g3_base,
  output logic [4:0]       g3_code,
  output logic [15:0]      g3_watermark,
  output logic             g3_fits
);

  localparam logic [1:0] CLAIM = 2'd0;
  localparam logic [1:0] PUBLISH = 2'd1;
  localparam logic [1:0] CONFIG = 2'd3;

  logic [3:0][7:0]  low_sums;
  logic [3:0][7:0]  high_sums;
  logic [15:1][7:0] sums;
  logic [16:0]      depth;
  logic             hit1;
  logic             hit2;
  logic             hit3;
  logic [31:0]      older_c;
  logic [31:0]      older_a;
  logic [31:0]      start_a;
  logic [9:0]       start_low;
  logic             start_large;
  logic [8:0]       start_least;
  logic [15:1][8:0] margin;
  logic [8:0]       space;

  logic             g2_valid_q;
  logic [1:0]       g2_kind_q;
  logic [6:0]       g2_queue_q;
  logic [3:0]       g2_slots_q;
  logic [3:0][5:0]  g2_count_q;
  logic [3:0][6:0]  g2_tag_q;
  logic [3:0][2:0]  g2_port_q;
  logic             g2_bypass_q;
  logic [31:0]      g2_c_q;
  logic [31:0]      g2_a_q;
  logic             g2_a_large_q;
  logic [15:1][8:0] g2_margin_q;
  logic [42:0]      g2_base_q;
  logic [4:0]       g2_code_q;
  logic [15:0]      g2_watermark_q;
  logic [15:1][7:0] g2_sums_q;
  logic [8:0]       g2_space_q;

  logic [31:0]      d1_c_base_q;
  logic [7:0]       d1_c_step_q;
  logic [31:0]      d1_a_base_q;
  logic [9:0]       d1_a_step_q;
  logic             d2_valid_q;
  logic [6:0]       d2_queue_q;
  logic [31:0]      d2_c_q;
  logic [31:0]      d2_a_q;

  logic             disabled;
  logic [15:1]      exceeds;
  logic [15:0][7:0] step;
  logic [3:0]       grant;
  logic             fits;
  logic [31:0]      cur_c;
  logic [31:0]      cur_a;
  logic [31:0]      write_a;
  logic [31:0]      write_c;

  logic [31:0]      new_c_base;
  logic [7:0]       new_c_step;
  logic [31:0]      new_a_base;
  logic [9:0]       new_a_step;
  logic [9:0]       avail_low;
  logic             avail_large;
  logic [15:0]      left_published;
  logic             new_published;
  logic             d1_published_q;

  // Cursor register, resolved: C = base + step, A = base + step + 1
  assign d1_c = d1_c_base_q + {24'd0, d1_c_step_q};
  assign d1_a = d1_a_base_q + {{22{d1_a_step_q[9]}}, d1_a_step_q} + 32'd1;

  assign d1_published = d1_published_q;

  // B2: subset sums of the claim counts, mask bit k standing for slot k
  assign low_sums = {8'(g1_count[0]) + 8'(g1_count[1]), 8'(g1_count[1]), 8'(g1_count[0]), 8'd0};
  assign high_sums = {8'(g1_count[2]) + 8'(g1_count[3]), 8'(g1_count[3]), 8'(g1_count[2]), 8'd0};

  always_comb begin
    for (int m = 1; m < 16; m++) begin
      sums[m] = low_sums[m % 4] + high_sums[m / 4];
    end
  end

  // B2: bypass
  // The update now in B3 is taken in B3 from the cursor register. The two before it
  // are taken here, because the SRAM read raced their writes.
  assign hit1 = g2_valid_q && g2_queue_q == g1_queue;
  assign hit2 = d1_valid && d1_queue == g1_queue;
  assign hit3 = d2_valid_q && d2_queue_q == g1_queue;
  assign older_c = hit2 ? d1_c : (hit3 ? d2_c_q : cursor_rdata[31:0]);
  assign older_a = hit2 ? d1_a : (hit3 ? d2_a_q : cursor_rdata[63:32]);

  // B2: A to compare with
  // Behind an update of its own queue the group is compared with the A that the group
  // now in B3 starts from, and B3 adds what that group changes. Above 511 nothing can
  // be refused, since A loses at most 252 in between.
  assign start_a = hit1 ? cur_a : older_a;
  assign start_low = hit1 ? avail_low : older_a[9:0];
  assign start_large = hit1 ? avail_large : older_a[31:10] != 22'd0;
  assign start_least = start_large || start_low[9] ? 9'd511 : start_low[8:0];

  // B2: claim margins, A - sums[m], held at 255 from above
  always_comb begin
    logic [9:0] whole;

    for (int m = 1; m < 16; m++) begin
      whole = {1'b0, start_least} - {2'b00, sums[m]};
      margin[m] = !whole[9] && whole[8] ? 9'd255 : whole[8:0];
    end
  end

  // B2: room left by a publish, D - A - n, held within -256 to 255
  assign depth = config_rdata[47:43] == 5'd0 ? 17'd0 : 17'd1 << config_rdata[47:43];

  always_comb begin
    logic [18:0] whole;

    whole = {2'b00, depth} - {2'b00, start_a[16:0]} - 19'(g1_count[0]);
    if (start_a[31:17] != 15'd0 || (whole[18] && whole[17:8] != 10'h3ff)) begin
      space = 9'h100;
    end else if (!whole[18] && whole[17:8] != 10'd0) begin
      space = 9'h0ff;
    end else begin
      space = whole[8:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      g2_valid_q <= 1'b0;
    end else begin
      g2_valid_q <= g1_valid;
    end
  end

  always_ff @(posedge clk) begin
    g2_kind_q <= g1_kind;
    g2_queue_q <= g1_queue;
    g2_slots_q <= g1_slots;
    g2_count_q <= g1_count;
    g2_tag_q <= g1_tag;
    g2_port_q <= g1_port;
    g2_base_q <= config_rdata[42:0];
    g2_code_q <= config_rdata[47:43];
    g2_watermark_q <= config_rdata[63:48];
    g2_sums_q <= sums;
    g2_bypass_q <= hit1;
    g2_c_q <= older_c;
    g2_a_q <= older_a;
    g2_a_large_q <= older_a[31:10] != 22'd0;
    g2_margin_q <= margin;
    g2_space_q <= space;
  end

  // B3: compares with the change of the group ahead
  // Behind an update of its own queue, the margins and the room were taken before that
  // update, and the step of the cursor register plus one is its change of A: -T for
  // claims, n for a publish that fits, 0 otherwise. A margin below -(step + 1), which
  // is ~step, does not fit, and a room above the step does.
  always_comb begin
    for (int m = 1; m < 16; m++) begin
      exceeds[m] = g2_bypass_q ? $signed({g2_margin_q[m][8], g2_margin_q[m]}) < $signed(~d1_a_step_q)
                               : g2_margin_q[m][8];
    end
    fits = g2_bypass_q ? $signed({g2_space_q[8], g2_space_q}) > $signed(d1_a_step_q) : !g2_space_q[8];
  end

  assign disabled = g2_code_q == 5'd0;

  // B3: grant decision
  wqu_bank_grant u_grant (
    .exceeds   (exceeds),
    .slots     (g2_slots_q),
    .grant     (grant)
  );

  assign step = {g2_sums_q, 8'd0};

  // B3: cursors before the group
  assign cur_c = g2_bypass_q ? d1_c : g2_c_q;
  assign cur_a = g2_bypass_q ? d1_a : g2_a_q;

  // B3: A before the group as its low ten bits and a flag for 1024 or more, taken from
  // the cursor register without the full add
  always_comb begin
    logic signed [12:0] whole;

    whole = {2'b00, d1_a_base_q[10:0]} + {{3{d1_a_step_q[9]}}, d1_a_step_q} + 13'd1;
    avail_low = g2_bypass_q ? whole[9:0] : g2_a_q[9:0];
    avail_large = g2_bypass_q ? d1_a_base_q[31:11] != 21'd0 || whole >= 13'sd1024 : g2_a_large_q;
  end

  // B3: for every grant pattern, the line of the new C fully published (P - 4L >= 4,
  // that is A + C[1:0] >= 4)
  always_comb begin
    logic [1:0] c_low;

    for (int m = 0; m < 16; m++) begin
      c_low = cur_c[1:0] + step[m][1:0];
      left_published[m] = {1'b0, avail_low} + 11'(c_low) >= 11'd4 + 11'(step[m]);
    end
  end

  // B3: cursor write from the ring
  // Writing P sets A to P - C, and writing C sets A to C + A - C'. The window never
  // issues a configuration access next to another group, so the operands come from
  // B2. Both results are formed and the word select comes last, which keeps its wide
  // fanout ahead of the adds out of the path. C + A - C' goes through one carry-save
  // stage.
  always_comb begin
    logic [31:0] z;
    logic [31:0] after_c_write;
    logic [31:0] after_p_write;

    z = ~cfg_wdata;
    after_c_write = (g2_c_q ^ g2_a_q ^ z)
                    + {(g2_c_q[30:0] & g2_a_q[30:0]) | (g2_c_q[30:0] & z[30:0]) | (g2_a_q[30:0] & z[30:0]), 1'b1};
    after_p_write = cfg_wdata - g2_c_q;
    write_a = cfg_cursor_word ? after_c_write : after_p_write;
    write_c = cfg_cursor_word ? cfg_wdata : g2_c_q;
  end

  // B3: new cursor register
  // The step of A is one less than the change, so that the resolving add always takes
  // a carry in of one. A claim group stores T as the step of C and ~T as the step of
  // A, so that A - T needs no add here.
  always_comb begin
    new_c_base = cur_c;
    new_c_step = 8'd0;
    new_a_base = cur_a;
    new_a_step = 10'h3ff;
    new_published = avail_large || left_published[0];
    if (g2_kind_q == CLAIM && !disabled) begin
      new_c_step = step[grant];
      new_a_step = {2'b11, ~step[grant]};
      new_published = avail_large || left_published[grant];
    end
    if (g2_kind_q == PUBLISH && !disabled && fits) begin
      new_a_step = 10'(g2_count_q[0]) - 10'd1;
      new_published = avail_large || {1'b0, avail_low} + 11'(g2_count_q[0]) + 11'(cur_c[1:0]) >= 11'd4;
    end
    if (g2_kind_q == CONFIG && cfg_cursor_write) begin
      new_c_base = write_c;
      new_a_base = write_a;
      new_published = write_a[31:2] != 30'd0 || 3'(write_a[1:0]) + 3'(write_c[1:0]) >= 3'd4;
    end
  end

  // Cursor register; every group writes its queue's cursors back
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d1_valid <= 1'b0;
      d2_valid_q <= 1'b0;
    end else begin
      d1_valid <= g2_valid_q;
      d2_valid_q <= d1_valid;
    end
  end

  always_ff @(posedge clk) begin
    d1_queue <= g2_queue_q;
    d1_c_base_q <= new_c_base;
    d1_c_step_q <= new_c_step;
    d1_a_base_q <= new_a_base;
    d1_a_step_q <= new_a_step;
    d1_published_q <= new_published;
    d2_queue_q <= d1_queue;
    d2_c_q <= d1_c;
    d2_a_q <= d1_a;
  end

  // B3 group register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      g3_valid <= 1'b0;
    end else begin
      g3_valid <= g2_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    g3_kind <= g2_kind_q;
    g3_queue <= g2_queue_q;
    g3_slots <= g2_slots_q;
    g3_count <= g2_count_q;
    g3_tag <= g2_tag_q;
    g3_port <= g2_port_q;
    g3_grant <= grant;
    g3_sums <= g2_sums_q;
    g3_c <= cur_c;
    g3_a <= cur_a;
    g3_base <= g2_base_q;
    g3_code <= g2_code_q;
    g3_watermark <= g2_watermark_q;
    g3_fits <= fits;
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(g2_valid_q && g2_kind_q == CONFIG && g2_bypass_q));
      assert (!(g2_valid_q && g2_bypass_q && g3_valid && g3_kind == CONFIG));
      assert (d1_a_step_q[9] == d1_a_step_q[8]);
    end
  end

endmodule
