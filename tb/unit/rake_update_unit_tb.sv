// Update unit test
module rake_update_unit_tb
  import rake_pkg::*;
#(
  parameter int LANES = 4
);

  localparam int CASES = 200;

  logic                   clk = 1'b0;
  logic                   rst = 1'b1;
  logic                   test_mode = 1'b0;
  logic                   pass_retire = 1'b0;
  logic [7:0]             cur_pass = '0;
  logic [LANES-1:0][47:0] cur_finger_word = '0;
  logic                   cur_user_valid = 1'b0;
  logic [7:0]             cur_user_block = '0;
  logic [LANES-1:0]       corr_valid = '0;
  logic [LANES-1:0][17:0] corr_e_i = '0;
  logic [LANES-1:0][17:0] corr_e_q = '0;
  logic [LANES-1:0][17:0] corr_p_i = '0;
  logic [LANES-1:0][17:0] corr_p_q = '0;
  logic [LANES-1:0][17:0] corr_l_i = '0;
  logic [LANES-1:0][17:0] corr_l_q = '0;
  logic                   wb_valid;
  logic                   wb_write;
  logic                   wb_last;
  logic [2:0]             wb_lane;
  logic [7:0]             wb_entry;
  logic [47:0]            wb_word;

  rake_update_unit #(.LANES(LANES)) dut (.*);

  always #1 clk = ~clk;

  // expected values
  logic                         case_user_valid [CASES];
  logic [7:0]                   case_block [CASES];
  logic [LANES-1:0][47:0]       case_finger [CASES];
  logic [LANES-1:0][5:0][17:0]  case_corr [CASES];
  logic [LANES-1:0]             case_write [CASES];
  logic [LANES-1:0][47:0]       case_word [CASES];

  initial begin
    int file;
    string path;
    logic [47:0] value;
    if (!$value$plusargs("vectors_dir=%s", path)) begin
      path = "build/unit";
    end
    path = $sformatf("%s/update_%0d.hex", path, LANES);
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    for (int c = 0; c < CASES; c++) begin
      void'($fscanf(file, "%h", value));
      case_user_valid[c] = value[0];
      void'($fscanf(file, "%h", value));
      case_block[c] = value[7:0];
      for (int l = 0; l < LANES; l++) begin
        void'($fscanf(file, "%h", value));
        case_finger[c][l] = value;
        for (int k = 0; k < 6; k++) begin
          void'($fscanf(file, "%h", value));
          case_corr[c][l][k] = value[17:0];
        end
        void'($fscanf(file, "%h", value));
        case_write[c][l] = value[0];
        void'($fscanf(file, "%h", value));
        case_word[c][l] = value;
      end
    end
    $fclose(file);
  end

  // compare every write-back slot
  int errors = 0;
  int slots = 0;
  int writes = 0;
  int result_case = 0;
  int result_lane = 0;

  always @(posedge clk) begin
    if (!rst && wb_valid) begin
      if (wb_lane != 3'(result_lane) || wb_entry != 8'(result_case)
          || wb_last != (result_lane == LANES - 1) || wb_write != case_write[result_case][result_lane]
          || (wb_write && wb_word != case_word[result_case][result_lane])) begin
        if (errors < 10) begin
          $error("case %0d lane %0d: lane %0d entry %0d last %b write %b word %h, expected write %b word %h",
                 result_case, result_lane, wb_lane, wb_entry, wb_last, wb_write, wb_word,
                 case_write[result_case][result_lane], case_word[result_case][result_lane]);
        end
        errors++;
      end
      slots++;
      writes += int'(wb_write);
      if (result_lane == LANES - 1) begin
        result_lane <= 0;
        result_case <= result_case + 1;
      end else begin
        result_lane <= result_lane + 1;
      end
    end
  end

  // retire a pass, then deliver its correlations
  initial begin
    repeat (4) @(negedge clk);
    rst <= 1'b0;
    repeat (4) @(negedge clk);
    for (int c = 0; c < CASES; c++) begin
      cur_pass <= 8'(c);
      cur_finger_word <= case_finger[c];
      cur_user_valid <= case_user_valid[c];
      cur_user_block <= case_block[c];
      pass_retire <= 1'b1;
      @(negedge clk);
      pass_retire <= 1'b0;
      cur_finger_word <= '1;
      repeat (10 + c % 7) @(negedge clk);
      corr_valid <= '1;
      for (int l = 0; l < LANES; l++) begin
        corr_e_i[l] <= case_corr[c][l][0];
        corr_e_q[l] <= case_corr[c][l][1];
        corr_p_i[l] <= case_corr[c][l][2];
        corr_p_q[l] <= case_corr[c][l][3];
        corr_l_i[l] <= case_corr[c][l][4];
        corr_l_q[l] <= case_corr[c][l][5];
      end
      @(negedge clk);
      corr_valid <= '0;
      corr_e_i <= '1;
      corr_p_q <= '0;
      repeat (LANES + 8) @(negedge clk);
      if (c % 50 == 49) begin
        $display("%0d passes retired, %0d slots checked", c + 1, slots);
      end
    end
    repeat (30) @(negedge clk);
    if (slots != CASES * LANES) begin
      $error("%0d write-back slots, expected %0d", slots, CASES * LANES);
      errors++;
    end
    $display("%0d slots, %0d writes checked", slots, writes);
    if (errors == 0) begin
      $display("PASS rake_update_unit_tb LANES=%0d", LANES);
    end else begin
      $display("FAIL rake_update_unit_tb LANES=%0d: %0d errors", LANES, errors);
    end
    $finish;
  end

endmodule
