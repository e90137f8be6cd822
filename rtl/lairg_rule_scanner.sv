module lairg_rule_scanner
  import lairg_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,
  input  logic                          in_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [NODE_WIDTH-1:0]         leaf,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [ADDRESS_WIDTH-1:0]      src,
  input  logic [ADDRESS_WIDTH-1:0]      dst,
  input  logic [PORT_WIDTH-1:0]         sport,
  input  logic [PORT_WIDTH-1:0]         dport,
  input  logic [PROTOCOL_WIDTH-1:0]     proto,
  input  logic                          token_valid,
  input  logic [SLOT_INDEX_WIDTH-1:0]   token_slot,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [RULE_WIDTH-1:0]         rule_hold,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                          rule_written,
  output logic                          out_valid,
  output logic                          hit,
  output logic [POLICY_INDEX_WIDTH-1:0] policy_index
);

  // a signal named *_n is valid in cycle n of its lookup
  logic              valid_14;
  logic              valid_15;
  logic              valid_16;
  logic              valid_17;
  logic              valid_18;
  logic              second_read;
  logic              second_read_15;

  logic [3:0]        rule_count;
  logic [7:0]        rule_enable_next;
  logic              key_clk;
  logic [127:0]      source_14;
  logic [127:0]      destination_14;
  logic [15:0]       source_port_14;
  logic [15:0]       destination_port_14;
  logic [7:0]        protocol_14;
  logic [7:0]        second_address_14;
  logic [7:0]        rule_enable_14;
  logic [7:0]        rule_enable_16;

  logic              read;
  logic [7:0]        address;
  logic [3:0][127:0] read_a;
  logic [3:0][127:0] read_b;
  logic [3:0][100:0] read_c;

  logic [3:0][7:0]   source_count;
  logic [3:0][7:0]   destination_count;
  logic [3:0]        fields_match;
  logic [3:0][7:0]   source_length;
  logic [3:0][7:0]   destination_length;
  logic [3:0][10:0]  lane_index;

  // a count of 9 to 15 is taken as 8, and an inner node names no rule
  assign rule_count = leaf[NODE_LEAF] ? (leaf[3] ? 4'd8 : {1'b0, leaf[2:0]}) : 4'd0;

  for (genvar rule = 0; rule < 8; rule++) begin : g_rule
    assign rule_enable_next[rule] = rule_count > 4'(rule);
  end

  // lookup stage sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_14 <= 1'b0;
      valid_15 <= 1'b0;
      valid_16 <= 1'b0;
      valid_17 <= 1'b0;
      valid_18 <= 1'b0;
      second_read_15 <= 1'b0;
    end else begin
      valid_14 <= in_valid;
      valid_15 <= valid_14;
      valid_16 <= valid_15;
      valid_17 <= valid_16;
      valid_18 <= valid_17;
      second_read_15 <= second_read;
    end
  end

  // key stage, loaded once per lookup
  lairg_clock_gate u_key_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (key_clk)
  );

  always_ff @(posedge key_clk) begin
    source_14 <= src;
    destination_14 <= dst;
    source_port_14 <= sport;
    destination_port_14 <= dport;
    protocol_14 <= proto;
    second_address_14 <= leaf[19:12];
    rule_enable_14 <= rule_enable_next;
  end

  always_ff @(posedge clk) begin
    if (valid_15) begin
      rule_enable_16 <= rule_enable_14;
    end
  end

  // word 1 is read only when the leaf names a rule in it
  assign second_read = valid_14 & rule_enable_14[4];

  // a key, a token and a word 1 read never share a cycle, so the sources are or-ed
  assign read = in_valid | second_read;
  assign address = ({8{token_valid}} & token_slot[9:2]) | ({8{in_valid}} & leaf[11:4]) | ({8{second_read}} & second_address_14);

  assign rule_written = token_valid;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic         write;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [127:0] read_part_c;
    /* verilator lint_on UNUSEDSIGNAL */

    assign write = token_valid & (token_slot[1:0] == 2'(lane));

    lairg_sram_256x128 u_rule_a (
      .clk        (clk),
      .scan_en    (scan_en),
      .read       (read),
      .write      (write),
      .address    (address),
      .write_data (rule_hold[127:0]),
      .read_data  (read_a[lane])
    );

    lairg_sram_256x128 u_rule_b (
      .clk        (clk),
      .scan_en    (scan_en),
      .read       (read),
      .write      (write),
      .address    (address),
      .write_data (rule_hold[255:128]),
      .read_data  (read_b[lane])
    );

    // part C bits 127:101 are stored as zero
    lairg_sram_256x128 u_rule_c (
      .clk        (clk),
      .scan_en    (scan_en),
      .read       (read),
      .write      (write),
      .address    (address),
      .write_data ({27'd0, rule_hold[356:256]}),
      .read_data  (read_part_c)
    );

    assign read_c[lane] = read_part_c[100:0];
  end

  lairg_rule_prefix u_source (
    .clk          (clk),
    .scan_en      (scan_en),
    .key_capture  (valid_14),
    .word_capture (valid_14 | second_read_15),
    .key_address  (source_14),
    .read_data    (read_a),
    .match_count  (source_count)
  );

  lairg_rule_prefix u_destination (
    .clk          (clk),
    .scan_en      (scan_en),
    .key_capture  (valid_14),
    .word_capture (valid_14 | second_read_15),
    .key_address  (destination_14),
    .read_data    (read_b),
    .match_count  (destination_count)
  );

  lairg_rule_fields u_fields (
    .clk                  (clk),
    .scan_en              (scan_en),
    .key_capture          (valid_14),
    .word_capture         (valid_14 | second_read_15),
    .key_source_port      (source_port_14),
    .key_destination_port (destination_port_14),
    .key_protocol         (protocol_14),
    .read_data            (read_c),
    .fields_match         (fields_match),
    .source_length        (source_length),
    .destination_length   (destination_length),
    .policy_index         (lane_index)
  );

  lairg_rule_merge u_merge (
    .clk                (clk),
    .rst                (rst),
    .first_word         (valid_16),
    .second_word        (valid_17),
    .choose             (valid_18),
    .rule_enable        (rule_enable_16),
    .source_count       (source_count),
    .destination_count  (destination_count),
    .fields_match       (fields_match),
    .source_length      (source_length),
    .destination_length (destination_length),
    .lane_index         (lane_index),
    .out_valid          (out_valid),
    .hit                (hit),
    .policy_index       (policy_index)
  );

  // slots never meet on a macro
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(in_valid && token_valid)) else $error("key and rule token in one slot");
      assert (!((in_valid || token_valid) && valid_14)) else $error("slot entered at two consecutive edges");
    end
  end

endmodule
