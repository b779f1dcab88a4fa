// March C- test of the four banks in parallel through the macros' BIST ports. A start
// first lets the functional accesses drain, then raises A_BIST_EN with a quiet cycle
// on either side of the march, one operation per cycle. Every read is compared two
// cycles later, once its data sits in the read capture registers.
module mtp_sector_bist (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             start,
    input  logic [3:0][31:0] read_data,
    output logic             bist_enable,
    output logic             mem_enable,
    output logic             write_enable,
    output logic             read_enable,
    output logic [8:0]       address,
    output logic             data,
    output logic             busy,
    output logic [7:0]       status
);

    typedef enum logic [2:0] {
        IDLE,
        DRAIN,
        ENTER,
        MARCH,
        LEAVE,
        SETTLE
    } state_t;

    state_t     state;
    logic [1:0] wait_count;
    logic [2:0] element;
    logic       second;
    logic       done;
    logic [3:0] fail_banks;
    logic       check_read;
    logic       check_value;
    logic       compare_read;
    logic       compare_value;

    logic [2:0] next_element;
    logic       next_second;
    logic [8:0] next_address;
    logic       last;
    logic       next_write;

    // Elements: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
    always_comb begin
        next_element = element;
        next_second = 1'b0;
        next_address = address;
        last = 1'b0;
        if (!second && element != 3'd0 && element != 3'd5) begin
            next_second = 1'b1;
        end else if (element == 3'd3 || element == 3'd4) begin
            if (address == 9'd0) begin
                next_element = element + 3'd1;
                next_address = (element == 3'd3) ? 9'd511 : 9'd0;
            end else begin
                next_address = address - 9'd1;
            end
        end else if (address == 9'd511) begin
            last = element == 3'd5;
            next_element = element + 3'd1;
            next_address = (element == 3'd2) ? 9'd511 : 9'd0;
        end else begin
            next_address = address + 9'd1;
        end
    end

    // Writes carry the element's new background, reads expect the old one
    assign next_write = next_element == 3'd0 || next_second;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            wait_count <= '0;
            busy <= 1'b0;
            done <= 1'b0;
            bist_enable <= 1'b0;
            mem_enable <= 1'b0;
            write_enable <= 1'b0;
            read_enable <= 1'b0;
            address <= '0;
            data <= 1'b0;
            element <= '0;
            second <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    if (start) begin
                        state <= DRAIN;
                        wait_count <= 2'd2;
                        busy <= 1'b1;
                        done <= 1'b0;
                    end
                end
                DRAIN: begin
                    if (wait_count == 2'd0) begin
                        state <= ENTER;
                        bist_enable <= 1'b1;
                    end else begin
                        wait_count <= wait_count - 2'd1;
                    end
                end
                ENTER: begin
                    state <= MARCH;
                    mem_enable <= 1'b1;
                    write_enable <= 1'b1;
                    read_enable <= 1'b0;
                    address <= '0;
                    data <= 1'b0;
                    element <= '0;
                    second <= 1'b0;
                end
                MARCH: begin
                    if (last) begin
                        state <= LEAVE;
                        mem_enable <= 1'b0;
                    end else begin
                        write_enable <= next_write;
                        read_enable <= !next_write;
                        address <= next_address;
                        data <= next_write ? next_element[0] : !next_element[0];
                        element <= next_element;
                        second <= next_second;
                    end
                end
                LEAVE: begin
                    state <= SETTLE;
                    bist_enable <= 1'b0;
                end
                SETTLE: begin
                    state <= IDLE;
                    busy <= 1'b0;
                    done <= 1'b1;
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // Read compare
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            check_read <= 1'b0;
            check_value <= 1'b0;
            compare_read <= 1'b0;
            compare_value <= 1'b0;
            fail_banks <= '0;
        end else begin
            check_read <= mem_enable & read_enable;
            check_value <= data;
            compare_read <= check_read;
            compare_value <= check_value;
            if (state == IDLE && start) begin
                fail_banks <= '0;
            end else if (compare_read) begin
                for (int bank = 0; bank < 4; bank++) begin
                    if (read_data[bank] != {32{compare_value}}) begin
                        fail_banks[bank] <= 1'b1;
                    end
                end
            end
        end
    end

    assign status = {fail_banks, 1'b0, |fail_banks, done, busy};

endmodule
