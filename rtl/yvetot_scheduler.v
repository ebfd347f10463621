// Cycle counter and the one scheduled request of swap, snapshot and apply.
module yvetot_scheduler (
    input  wire        clk,
    input  wire        reset,
    input  wire        target_write,
    input  wire        action_write,
    input  wire        late_clear,
    input  wire [31:0] write_data,
    output wire [31:0] count,
    output wire [31:0] target,
    output wire [2:0]  armed_actions,   // swap, snapshot, apply from bit 0
    output wire        armed,
    output wire        late,
    output wire        action_refused,
    output wire        fire_swap,
    output wire        fire_snapshot,
    output wire        fire_apply
);

    reg  [31:0] count_reg;
    reg  [31:0] target_reg;
    reg  [31:0] armed_target;
    reg  [2:0]  actions;
    reg         late_reg;
    wire [31:0] headroom;
    wire        too_late;
    wire        request;
    wire        arm;
    wire        cancel;
    wire        fire;

    // COUNTER
    always @(posedge clk) begin
        if (reset) begin
            count_reg <= 32'd0;
        end else begin
            count_reg <= count_reg + 32'd1;
        end
    end

    // TARGET
    always @(posedge clk) begin
        if (reset) begin
            target_reg <= 32'd0;
        end else if (target_write) begin
            target_reg <= write_data;
        end
    end

    // ARMING
    assign headroom = target_reg - count_reg;
    assign too_late = headroom[31] || headroom == 32'd0;
    assign request = write_data[2:0] != 3'd0;
    assign arm = action_write && request && !armed && !too_late;
    assign cancel = action_write && !request;
    assign fire = armed && count_reg == armed_target;
    assign action_refused = request && (armed || too_late);

    always @(posedge clk) begin
        if (arm) begin
            armed_target <= target_reg;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            actions <= 3'd0;
        end else if (arm) begin
            actions <= write_data[2:0];
        end else if (cancel || fire) begin
            actions <= 3'd0;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            late_reg <= 1'b0;
        end else if (action_write && request && !armed && too_late) begin
            late_reg <= 1'b1;
        end else if (late_clear) begin
            late_reg <= 1'b0;
        end
    end

    assign armed = actions != 3'd0;

    // FIRING
    assign fire_swap = fire && actions[0];
    assign fire_snapshot = fire && actions[1];
    assign fire_apply = fire && actions[2];

    assign count = count_reg;
    assign target = target_reg;
    assign armed_actions = actions;
    assign late = late_reg;

endmodule
