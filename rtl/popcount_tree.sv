// Beat fail counter

module popcount_tree (
    input  logic         clk,
    input  logic [255:0] data,
    output logic [8:0]   count
);

    logic [260:0]     padded;
    logic [17:0][8:0] group_rows;
    logic [7:0][8:0]  stage_rows;
    logic [7:0][8:0]  partial;
    logic [3:0][8:0]  pair_rows;
    logic [1:0][8:0]  final_rows;

    // Full adder, returns {carry, sum}
    function automatic logic [1:0] add_full(input logic a, input logic b, input logic c);
        return {(a & b) | (a & c) | (b & c), a ^ b ^ c};
    endfunction

    // Count seven bits into three
    function automatic logic [2:0] count_7_3(input logic [6:0] bits);
        logic [1:0] first;
        logic [1:0] second;
        logic [1:0] third;
        logic [1:0] fourth;
        first = add_full(bits[0], bits[1], bits[2]);
        second = add_full(bits[3], bits[4], bits[5]);
        third = add_full(first[0], second[0], bits[6]);
        fourth = add_full(first[1], second[1], third[1]);
        return {fourth[1], fourth[0], third[0]};
    endfunction

    // Compress four bits and a carry in, returns {carry out, carry, sum}
    function automatic logic [2:0] compress_4_2(input logic a, input logic b, input logic c,
                                                input logic d, input logic carry_in);
        logic [1:0] upper;
        logic [1:0] lower;
        upper = add_full(a, b, c);
        lower = add_full(upper[0], d, carry_in);
        return {upper[1], lower[1], lower[0]};
    endfunction

    // Rows are nine bits wide and are cut at bit 8 without loss: every row
    // is a non-negative part of a total that never exceeds 256.

    // Compress four rows into {carry row, sum row}
    function automatic logic [17:0] compress_rows_4_2(input logic [35:0] rows, input logic carry_in);
        logic [8:0] sum;
        logic [8:0] carry;
        logic       chain;
        logic [2:0] column;
        sum = '0;
        carry = '0;
        chain = carry_in;
        for (int bit_index = 0; bit_index < 9; bit_index++) begin
            column = compress_4_2(rows[bit_index], rows[9 + bit_index], rows[18 + bit_index],
                                  rows[27 + bit_index], chain);
            sum[bit_index] = column[0];
            if (bit_index < 8) begin
                carry[bit_index + 1] = column[1];
            end
            chain = column[2];
        end
        return {carry, sum};
    endfunction

    // Count seven rows into {fours row, twos row, ones row}
    function automatic logic [26:0] count_rows_7_3(input logic [62:0] rows);
        logic [8:0] ones;
        logic [8:0] twos;
        logic [8:0] fours;
        logic [6:0] slice;
        logic [2:0] column;
        ones = '0;
        twos = '0;
        fours = '0;
        for (int bit_index = 0; bit_index < 9; bit_index++) begin
            for (int row = 0; row < 7; row++) begin
                slice[row] = rows[9 * row + bit_index];
            end
            column = count_7_3(slice);
            ones[bit_index] = column[0];
            if (bit_index < 8) begin
                twos[bit_index + 1] = column[1];
            end
            if (bit_index < 7) begin
                fours[bit_index + 2] = column[2];
            end
        end
        return {fours, twos, ones};
    endfunction

    // Stage 1
    // Each group of 29 bits feeds four 7:3 counters, and its last bit enters
    // the 4:2 row as the carry in. The top group is padded with five zeros.
    assign padded = {5'b0, data};

    for (genvar group = 0; group < 9; group++) begin : g_group
        logic [3:0][8:0] counts;

        for (genvar counter = 0; counter < 4; counter++) begin : g_counter
            assign counts[counter] = 9'(count_7_3(padded[29 * group + 7 * counter +: 7]));
        end

        assign group_rows[2 * group +: 2] = compress_rows_4_2(counts, padded[29 * group + 28]);
    end

    // Reduce 18 rows to eight
    assign stage_rows[2:0] = count_rows_7_3(group_rows[6:0]);
    assign stage_rows[5:3] = count_rows_7_3(group_rows[13:7]);
    assign stage_rows[7:6] = compress_rows_4_2(group_rows[17:14], 1'b0);

    always_ff @(posedge clk) begin
        partial <= stage_rows;
    end

    // Stage 2
    assign pair_rows[1:0] = compress_rows_4_2(partial[3:0], 1'b0);
    assign pair_rows[3:2] = compress_rows_4_2(partial[7:4], 1'b0);
    assign final_rows = compress_rows_4_2(pair_rows, 1'b0);

    // Add the last two rows
    always_ff @(posedge clk) begin
        count <= final_rows[0] + final_rows[1];
    end

endmodule
