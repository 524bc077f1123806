module egf_late_heads (
  // inverted outputs of the base's head, floor and armed registers
  input  logic [3:0][31:0] head_time_n,
  input  logic [3:0]       head_valid_n,
  input  logic [31:0]      floor_time_n,
  input  logic             armed_n,
  // next-state nets of the base's stage A registers, whose D pins the outputs take over
  input  logic             base_found,
  input  logic [1:0]       base_radar,
  input  logic [31:0]      base_time,
  output logic             a_found,
  output logic [1:0]       a_radar,
  output logic [31:0]      a_time
);

  logic [3:0][31:0] head_time;
  logic [31:0]      floor_time;
  logic [3:0]       late;
  logic [3:0]       late_first;
  logic             any_late;

  assign floor_time = ~floor_time_n;

  for (genvar i = 0; i < 4; i++) begin : g_late
    assign head_time[i] = ~head_time_n[i];
    assign late[i] = ~armed_n & ~head_valid_n[i] & ($signed(head_time[i] - floor_time) < 0);
  end

  assign late_first[0] = late[0];
  assign late_first[1] = late[1] & ~late[0];
  assign late_first[2] = late[2] & ~late[1] & ~late[0];
  assign late_first[3] = late[3] & ~late[2] & ~late[1] & ~late[0];
  assign any_late = |late;

  assign a_found = any_late | base_found;
  assign a_radar = any_late ? {late_first[3] | late_first[2], late_first[3] | late_first[1]} : base_radar;
  assign a_time = any_late ? (({32{late_first[0]}} & head_time[0]) | ({32{late_first[1]}} & head_time[1]) |
                              ({32{late_first[2]}} & head_time[2]) | ({32{late_first[3]}} & head_time[3]))
                           : base_time;

endmodule
