// ============================================================================
// vrf_bank_arbiter.sv
// Read resolution and port grants of one bank
// ============================================================================

module vrf_bank_arbiter #(
  parameter int BANK = 0
) (
  input  logic [3:0]   read_hit,
  input  logic [3:0]   read_candidate,
  input  logic [5:0]   winner_row,
  input  logic [127:0] tags,
  input  logic [1:0]   old_valid,
  input  logic [1:0]   old_main,
  input  logic [15:0]  old_addr,
  input  logic [1:0]   old_urgent,
  input  logic [1:0]   com_valid,
  input  logic [1:0]   com_full,
  input  logic [15:0]  com_addr,
  input  logic [1:0]   com_urgent,
  input  logic [3:0]   com_tag,
  input  logic [15:0]  order,
  output logic         main_enable,
  output logic         main_write,
  output logic [5:0]   main_row,
  output logic [5:0]   write_row,
  output logic         main_data_load,
  output logic         main_data_port,
  output logic         side_read_enable,
  output logic [5:0]   side_read_row,
  output logic         side_write_enable,
  output logic [5:0]   side_write_row,
  output logic [1:0]   side_write_tag,
  output logic         side_write_port,
  output logic [1:0]   old_grant,
  output logic [1:0]   com_grant,
  output logic [3:0]   served,
  output logic [3:0]   conflict,
  output logic         uniform,
  output logic         compressed
);

  import vrf_pkg::*;

  localparam logic [1:0] BANK_INDEX = 2'(BANK);

  // Request indices, in tie order
  localparam int COMMIT0 = 0;
  localparam int OLD0    = 1;
  localparam int COMMIT1 = 2;
  localparam int OLD1    = 3;

  logic [1:0] old_here;
  logic [1:0] com_here;
  logic [1:0] commit_match;
  logic [5:0] request_row [0:3];
  logic [3:0] request_urgent;
  logic [3:0] main_request;
  logic [1:0] side_read_request;
  logic [1:0] side_write_request;
  logic [3:0] main_pick;
  logic [1:0] side_read_pick;
  logic [1:0] side_write_pick;
  logic [3:0] main_grant;
  logic [1:0] side_read_grant;
  logic [5:0] side_read_pick_row;
  logic       any_read;
  logic [1:0] stored_tag;
  logic       bypass;
  logic [1:0] read_tag;
  logic       read_full;
  logic       read_main;
  logic       read_side;
  logic       main_urgent;
  logic       side_read_urgent;
  logic       main_to_write;
  logic       side_read_to_write;
  logic       refused;

  // Requests of this bank
  assign old_here[0] = old_valid[0] & (old_addr[1:0] == BANK_INDEX);
  assign old_here[1] = old_valid[1] & (old_addr[9:8] == BANK_INDEX);
  assign com_here[0] = com_valid[0] & (com_addr[1:0] == BANK_INDEX);
  assign com_here[1] = com_valid[1] & (com_addr[9:8] == BANK_INDEX);

  assign request_row[COMMIT0] = com_addr[7:2];
  assign request_row[OLD0]    = old_addr[7:2];
  assign request_row[COMMIT1] = com_addr[15:10];
  assign request_row[OLD1]    = old_addr[15:10];

  assign request_urgent = {old_urgent[1], com_urgent[1], old_urgent[0], com_urgent[0]};

  assign any_read        = |read_hit;
  assign commit_match[0] = any_read & (request_row[COMMIT0] == winner_row);
  assign commit_match[1] = any_read & (request_row[COMMIT1] == winner_row);

  // A full commit to the winner's register waits, so that the read
  // returns the previous value, until it is urgent.
  assign main_request[COMMIT0] = com_here[0] & com_full[0] & (com_urgent[0] | ~commit_match[0]);
  assign main_request[OLD0]    = old_here[0] & old_main[0];
  assign main_request[COMMIT1] = com_here[1] & com_full[1] & (com_urgent[1] | ~commit_match[1]);
  assign main_request[OLD1]    = old_here[1] & old_main[1];

  assign side_read_request[0]  = old_here[0] & ~old_main[0];
  assign side_read_request[1]  = old_here[1] & ~old_main[1];
  assign side_write_request[0] = com_here[0] & ~com_full[0];
  assign side_write_request[1] = com_here[1] & ~com_full[1];

  // Oldest request for each macro port
  always_comb begin
    write_row = 6'd0;
    for (int i = 0; i < 4; i++) begin
      main_pick[i] = main_request[i] & &(~main_request | order[4*i +: 4]);
      write_row    = write_row | ({6{main_pick[i]}} & request_row[i]);
    end
  end

  assign side_read_pick[0]  = side_read_request[0] & (~side_read_request[1] | order[4*OLD0 + OLD1]);
  assign side_read_pick[1]  = side_read_request[1] & (~side_read_request[0] | order[4*OLD1 + OLD0]);
  assign side_read_pick_row = side_read_pick[1] ? request_row[OLD1] : request_row[OLD0];

  assign side_write_pick[0] = side_write_request[0] & (~side_write_request[1] | order[4*COMMIT0 + COMMIT1]);
  assign side_write_pick[1] = side_write_request[1] & (~side_write_request[0] | order[4*COMMIT1 + COMMIT0]);

  assign main_urgent      = |(main_request & request_urgent);
  assign side_read_urgent = |(side_read_request & {old_urgent[1], old_urgent[0]});

  // Side write port
  assign side_write_enable = |side_write_request;
  assign side_write_port   = side_write_pick[1];
  assign side_write_row    = side_write_port ? request_row[COMMIT1] : request_row[COMMIT0];
  assign side_write_tag    = side_write_port ? com_tag[3:2] : com_tag[1:0];

  // Tag lookup with commit bypass
  assign stored_tag = tags[{winner_row, 1'b0} +: 2];
  assign bypass     = side_write_enable & (side_write_row == winner_row);
  assign read_tag   = bypass ? side_write_tag : stored_tag;

  // Code 3 is never written, so bit 1 alone marks a full register. The
  // bypassed commit is compressed, so it only needs to clear that bit.
  assign read_full  = stored_tag[1] & ~bypass;
  assign read_main  = any_read & read_full;
  assign read_side  = any_read & ~read_full;
  assign compressed = ~read_full;
  assign uniform    = (read_tag == TAG_UNIFORM);

  // Main port
  assign main_to_write = |main_request & (~read_main | main_urgent);
  assign main_grant    = main_pick & {4{main_to_write}};
  assign main_enable   = read_main | |main_request;
  assign main_write    = main_grant[COMMIT0] | main_grant[COMMIT1];
  assign main_row      = main_to_write ? write_row : winner_row;

  // Data of the first full commit, loaded ahead of its grant
  assign main_data_load = (com_here[0] & com_full[0]) | (com_here[1] & com_full[1]);
  assign main_data_port = main_request[COMMIT1] & (~main_request[COMMIT0] | order[4*COMMIT1 + COMMIT0]);

  // Side read port
  assign side_read_to_write = |side_read_request & (~read_side | side_read_urgent);
  assign side_read_grant    = side_read_pick & {2{side_read_to_write}};
  assign side_read_enable   = read_side | |side_read_request;
  assign side_read_row      = side_read_to_write ? side_read_pick_row : winner_row;

  // Grants to the write ports
  assign old_grant[0] = main_grant[OLD0] | side_read_grant[0];
  assign old_grant[1] = main_grant[OLD1] | side_read_grant[1];
  assign com_grant[0] = main_grant[COMMIT0] | side_write_pick[0];
  assign com_grant[1] = main_grant[COMMIT1] | side_write_pick[1];

  // Candidates lose the bank to a starved write
  assign refused  = (read_main & main_to_write)
                  | (read_side & side_read_to_write)
                  | (main_grant[COMMIT0] & commit_match[0])
                  | (main_grant[COMMIT1] & commit_match[1]);
  assign served   = read_candidate & ~{4{refused}};
  assign conflict = read_hit & ~served;

endmodule
