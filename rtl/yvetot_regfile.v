// Register decode and execution of host commands in the compute domain.
module yvetot_regfile (
    clk,
    reset,
    hold,
    command_empty,
    command,
    command_pop,
    response_full,
    response,
    response_push,
    shadow_bank,
    active_bank,
    snapshot_bank,
    run,
    owned,
    step,
    staged_run,
    staged_step,
    shadow_write,
    write_data,
    count,
    target,
    armed_actions,
    armed,
    late,
    action_refused,
    target_write,
    action_write,
    late_clear
);

    `include "yvetot_config.vh"

    localparam integer COUNT = FFE_TAPS + 4;
    localparam integer COEF_WIDTH = 9*FFE_TAPS + 28;
    localparam [31:0] ID_VALUE = 32'h5945_0100 | FFE_TAPS;

    input  wire                  clk;
    input  wire                  reset;
    input  wire                  hold;
    input  wire                  command_empty;
    input  wire [42:0]           command;           // write, word address, write data
    output wire                  command_pop;
    input  wire                  response_full;
    output wire [32:0]           response;          // error, read data
    output wire                  response_push;
    input  wire [COEF_WIDTH-1:0] shadow_bank;
    input  wire [COEF_WIDTH-1:0] active_bank;
    input  wire [COEF_WIDTH-1:0] snapshot_bank;
    input  wire                  run;
    input  wire                  owned;
    input  wire [3:0]            step;
    output wire                  staged_run;
    output wire [3:0]            staged_step;
    output wire [COUNT-1:0]      shadow_write;
    output wire [31:0]           write_data;
    input  wire [31:0]           count;
    input  wire [31:0]           target;
    input  wire [2:0]            armed_actions;
    input  wire                  armed;
    input  wire                  late;
    input  wire                  action_refused;
    output wire                  target_write;
    output wire                  action_write;
    output wire                  late_clear;

    // COMMAND FIELDS

    wire       execute;
    wire       write;
    wire [9:0] word_address;
    wire [3:0] page;
    wire [5:0] index;

    assign execute = !hold && !command_empty && !response_full;
    assign command_pop = execute;
    assign response_push = execute;

    assign write = command[42];
    assign word_address = command[41:32];
    assign write_data = command[31:0];
    assign page = word_address[9:6];
    assign index = word_address[5:0];

    // DECODE

    wire select_id;
    wire select_adapt;
    wire select_status;
    wire select_count;
    wire select_target;
    wire select_action;
    wire coefficient_hit;
    wire select_shadow;
    wire select_active;
    wire select_snapshot;
    wire listed;
    wire read_only;
    wire error;

    assign select_id = word_address == 10'h000;
    assign select_adapt = word_address == 10'h001;
    assign select_status = word_address == 10'h002;
    assign select_count = word_address == 10'h003;
    assign select_target = word_address == 10'h004;
    assign select_action = word_address == 10'h005;
    assign coefficient_hit = {26'd0, index} < COUNT;
    assign select_shadow = page == 4'd1 && coefficient_hit;
    assign select_active = page == 4'd2 && coefficient_hit;
    assign select_snapshot = page == 4'd3 && coefficient_hit;

    assign listed = select_id || select_adapt || select_status || select_count || select_target
                 || select_action || select_shadow || select_active || select_snapshot;
    assign read_only = select_id || select_count || select_active || select_snapshot;
    assign error = !listed || (write && (read_only || (select_shadow && owned) || (select_action && action_refused)));

    // WRITES

    wire write_ok;

    assign write_ok = execute && write && !error;
    assign target_write = write_ok && select_target;
    assign late_clear = write_ok && select_status && write_data[3];

    // Refused requests still reach the scheduler, which records a late one
    assign action_write = execute && write && select_action;

    genvar j;
    generate
        for (j = 0; j < COUNT; j = j + 1) begin : shadow_select
            assign shadow_write[j] = write_ok && select_shadow && index == j;
        end
    endgenerate

    reg       staged_run_reg;
    reg [3:0] staged_step_reg;

    always @(posedge clk) begin
        if (reset) begin
            staged_run_reg <= 1'b0;
            staged_step_reg <= 4'd8;
        end else if (write_ok && select_adapt) begin
            staged_run_reg <= write_data[0];
            staged_step_reg <= write_data[11:8];
        end
    end

    assign staged_run = staged_run_reg;
    assign staged_step = staged_step_reg;

    // COEFFICIENT READS

    wire [9*COUNT-1:0] shadow_words;     // every coefficient extended to 9 bits
    wire [9*COUNT-1:0] active_words;
    wire [9*COUNT-1:0] snapshot_words;
    wire [9*COUNT-1:0] bank_words;
    wire [8:0]         coefficient;

    generate
        for (j = 0; j < COUNT; j = j + 1) begin : extend
            localparam integer WIDTH = (j < FFE_TAPS) ? 9 : 7;
            localparam integer OFFSET = (j < FFE_TAPS) ? 9*j : 9*FFE_TAPS + 7*(j - FFE_TAPS);

            assign shadow_words[9*j +: 9] = {{(9-WIDTH){shadow_bank[OFFSET+WIDTH-1]}}, shadow_bank[OFFSET +: WIDTH]};
            assign active_words[9*j +: 9] = {{(9-WIDTH){active_bank[OFFSET+WIDTH-1]}}, active_bank[OFFSET +: WIDTH]};
            assign snapshot_words[9*j +: 9] = {{(9-WIDTH){snapshot_bank[OFFSET+WIDTH-1]}}, snapshot_bank[OFFSET +: WIDTH]};
        end
    endgenerate

    assign bank_words = select_shadow ? shadow_words : select_active ? active_words : snapshot_words;
    assign coefficient = bank_words[9*index +: 9];

    // READ DATA

    reg [31:0] read_data;

    always @* begin
        read_data = 32'd0;
        if (select_id)
            read_data = ID_VALUE;
        if (select_adapt)
            read_data = {20'd0, staged_step_reg, 7'd0, staged_run_reg};
        if (select_status)
            read_data = {20'd0, step, 4'd0, late, armed, owned, run};
        if (select_count)
            read_data = count;
        if (select_target)
            read_data = target;
        if (select_action)
            read_data = {29'd0, armed_actions};
        if (select_shadow || select_active || select_snapshot)
            read_data = {{23{coefficient[8]}}, coefficient};
    end

    assign response = {error, (write || error) ? 32'd0 : read_data};

endmodule
