package lairg_pkg;

  // sizing
  localparam int RULE_LANES = 4;
  localparam int LEVELS = 6;

  // key fields
  localparam int KEY_WIDTH = 320;
  localparam int SLOT_WIDTH = 316;
  localparam int CUT_NIBBLES = 75;
  localparam int CUT_WIDTH = 4 * CUT_NIBBLES;
  localparam int SOURCE_LSB = 0;
  localparam int DESTINATION_LSB = 128;
  localparam int SOURCE_PORT_LSB = 256;
  localparam int DESTINATION_PORT_LSB = 272;
  localparam int PROTOCOL_LSB = 288;
  localparam int INSTANCE_LSB = 296;
  localparam int TAG_LSB = 300;
  localparam int ADDRESS_WIDTH = 128;
  localparam int PORT_WIDTH = 16;
  localparam int PROTOCOL_WIDTH = 8;
  localparam int INSTANCE_WIDTH = 4;
  localparam int INSTANCES = 16;
  localparam int TAG_WIDTH = 16;

  // instance and tag travel together to the policy stage
  localparam int CARRY_LSB = INSTANCE_LSB;
  localparam int CARRY_WIDTH = INSTANCE_WIDTH + TAG_WIDTH;

  // a token slot holds its table and index where a key holds instance and tag
  localparam int TABLE_WIDTH = 4;
  localparam int INDEX_WIDTH = 11;
  localparam int TOKEN_WIDTH = TABLE_WIDTH + INDEX_WIDTH;
  localparam int TOKEN_INDEX_LSB = CARRY_LSB;
  localparam int TOKEN_TABLE_LSB = CARRY_LSB + INDEX_WIDTH;

  // table codes, 1 to 6 are the levels
  localparam logic [TABLE_WIDTH-1:0] TABLE_ROOT = 4'd0;
  localparam logic [TABLE_WIDTH-1:0] TABLE_RULE = 4'd7;
  localparam logic [TABLE_WIDTH-1:0] TABLE_POLICY = 4'd8;

  // node format
  localparam int NODE_WIDTH = 64;
  localparam int NODE_LEAF = 63;
  localparam int CUT0_INDEX_LSB = 0;
  localparam int CUT0_WIDTH_LSB = 7;
  localparam int CUT1_INDEX_LSB = 10;
  localparam int CUT1_WIDTH_LSB = 17;
  localparam int BASE_LSB = 20;
  localparam int NIBBLE_INDEX_WIDTH = 7;
  localparam int CUT_SIZE_WIDTH = 3;
  localparam int BASE_WIDTH = 8;

  // bits 62:28 are ignored, so a stored node keeps the leaf flag above bits 27:0
  localparam int NODE_FIELDS = 28;
  localparam int NODE_BITS = NODE_FIELDS + 1;
  localparam int KEPT_LEAF = NODE_FIELDS;

  // rule, policy and result
  localparam int RULE_WIDTH = 384;
  localparam int SLOT_INDEX_WIDTH = 10;
  localparam int POLICY_WIDTH = 39;
  localparam int POLICY_INDEX_WIDTH = 11;
  localparam logic [6:0] DEFAULT_POLICY_PAGE = 7'h7f;
  localparam int RESULT_WIDTH = 56;

  function automatic logic [NODE_BITS-1:0] node_keep(input logic [NODE_WIDTH-1:0] node);
    return {node[NODE_LEAF], node[NODE_FIELDS-1:0]};
  endfunction

  function automatic logic [NODE_WIDTH-1:0] node_expand(input logic [NODE_BITS-1:0] node);
    return {node[KEPT_LEAF], {(NODE_LEAF - NODE_FIELDS){1'b0}}, node[NODE_FIELDS-1:0]};
  endfunction

  // nibbles 75 to 127 read as zero
  function automatic logic [3:0] cut_nibble(input logic [CUT_WIDTH-1:0] key, input logic [NIBBLE_INDEX_WIDTH-1:0] index);
    logic [3:0] nibble;
    nibble = '0;
    for (int n = 0; n < CUT_NIBBLES; n++) begin
      nibble = nibble | (key[4*n +: 4] & {4{index == NIBBLE_INDEX_WIDTH'(n)}});
    end
    return nibble;
  endfunction

  // one-hot width, 5 to 7 taken as 4
  function automatic logic [4:0] cut_size(input logic [CUT_SIZE_WIDTH-1:0] width);
    logic [4:0] size;
    size[0] = width == 3'd0;
    size[1] = width == 3'd1;
    size[2] = width == 3'd2;
    size[3] = width == 3'd3;
    size[4] = width[2];
    return size;
  endfunction

  // the w most significant bits of the nibble
  function automatic logic [3:0] cut_field(input logic [3:0] nibble, input logic [4:0] size);
    logic [3:0] field;
    field = '0;
    for (int w = 1; w <= 4; w++) begin
      field = field | ({4{size[w]}} & (nibble >> (4 - w)));
    end
    return field;
  endfunction

  // cut 0 field above cut 1 field
  function automatic logic [BASE_WIDTH-1:0] child_offset(
    input logic [3:0] nibble0,
    input logic [4:0] size0,
    input logic [3:0] nibble1,
    input logic [4:0] size1
  );
    logic [3:0] field0;
    logic [3:0] field1;
    logic [BASE_WIDTH-1:0] offset;
    field0 = cut_field(nibble0, size0);
    field1 = cut_field(nibble1, size1);
    offset = {4'b0, field1};
    for (int w = 0; w <= 4; w++) begin
      offset = offset | ({BASE_WIDTH{size1[w]}} & ({4'b0, field0} << w));
    end
    return offset;
  endfunction

endpackage
