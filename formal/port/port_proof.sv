// Single-port schedule of one lane's averager and bin memory, for one watched word
module port_proof (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        next_step,
    input  wire        active,
    input  wire        new_start,
    input  wire        new_first,
    input  wire        new_watched,
    input  wire        new_last,
    input  wire [10:0] free_word4,
    input  wire [10:0] free_word5,
    input  wire [15:0] error,
    input  wire        readout_read,
    input  wire [9:0]  readout_word,
    input  wire [63:0] other_word
);

    // Reset
    // The reset is low over the first rising edge and free after it.
    reg started = 1'b0;

    always @(posedge clk)
        if (!rst_n)
            started <= 1'b1;

    // Watched word
    // Its address is any word of the macro, fixed from power-up on.
    reg [9:0] watched;

    always @(posedge clk)
        watched <= watched;

    // Word stream
    // Positions 3 to 6 of the sequencer's pipeline, indexed as there. A word
    // of an averaged record carries its parity and whether it is a bin of the
    // watched word in place of its index, and a record may end after any
    // pair. Two pairs of the watched word come at least four words apart,
    // where records of 2,048 words put 2,046 words and the gap.
    reg        step;
    reg [6:3]  averaged_at;
    reg [6:3]  first_at;
    reg [6:3]  odd_at;
    reg [6:3]  watched_at;
    reg [6:3]  last_at;
    reg [2:0]  since_watched;

    wire continues = averaged_at[3] & ~(odd_at[3] & last_at[3]);
    wire enters = continues | new_start;
    wire next_odd = continues & ~odd_at[3];
    wire next_watched = enters & (next_odd ? watched_at[3] : new_watched);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step <= 1'b0;
            averaged_at <= 4'd0;
            first_at <= 4'd0;
            odd_at <= 4'd0;
            watched_at <= 4'd0;
            last_at <= 4'd0;
            since_watched <= 3'd7;
        end else begin
            step <= next_step;
            if (step) begin
                averaged_at <= {averaged_at[5:3], enters};
                first_at <= {first_at[5:3], continues ? first_at[3] : new_first};
                odd_at <= {odd_at[5:3], next_odd};
                watched_at <= {watched_at[5:3], next_watched};
                last_at <= {last_at[5:3], next_odd & new_last};
                if (next_watched & next_odd)
                    since_watched <= 3'd0;
                else if (since_watched != 3'd7)
                    since_watched <= since_watched + 3'd1;
            end
        end
    end

    // A record is in progress from its first word at position 4 to the
    // cycle after the step that follows its last word at position 5.
    reg [1:0] tail;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            tail <= 2'd0;
        else if (step & averaged_at[5] & odd_at[5] & last_at[5])
            tail <= 2'd1;
        else if (step & (tail == 2'd1))
            tail <= 2'd2;
        else if (tail == 2'd2)
            tail <= 2'd0;
    end

    wire in_progress = averaged_at[4] | averaged_at[5] | (tail != 2'd0);

    // Lane activity
    // The core gives the lane only the steps of cycles where the sequencer's
    // busy of the cycle before was high. busy holds for a word at positions 3
    // to 5, an odd bin at position 6 whose pair waits for its sum, and the
    // cycle after the sum, and the flag is free otherwise.
    reg sum_last;
    reg busy_last;

    wire pair_waits = averaged_at[6] & odd_at[6];
    wire busy = averaged_at[3] | averaged_at[4] | averaged_at[5] | pair_waits | sum_last;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_last <= 1'b0;
            busy_last <= 1'b0;
        end else begin
            sum_last <= step & pair_waits;
            busy_last <= busy;
        end
    end

    always @* begin
        if (!started)
            assume (!rst_n);
        if (!rst_n)
            assume (!next_step & !readout_read);
        if (busy_last)
            assume (active);
        if (in_progress)
            assume (!readout_read);
        if (step & next_watched & ~next_odd)
            assume (since_watched >= 3'd4);
        assume (~averaged_at[4] | watched_at[4] | (free_word4[10:1] != watched));
        assume (~averaged_at[5] | watched_at[5] | (free_word5[10:1] != watched));
    end

    // Sequencer flags
    // The read is set up from the word that is at position 5 in the next
    // cycle.
    wire [10:0] word4 = ~averaged_at[4] ? free_word4 :
                        {watched_at[4] ? watched : free_word4[10:1], odd_at[4]};
    wire [10:0] word5 = ~averaged_at[5] ? free_word5 :
                        {watched_at[5] ? watched : free_word5[10:1], odd_at[5]};
    wire        average_read = step ? (averaged_at[4] & ~first_at[4]) : (averaged_at[5] & ~first_at[5]);
    wire [10:0] read_word = step ? word4 : word5;

    // Lane and bin memory
    wire        bins_read;
    wire        bins_write;
    wire [9:0]  bins_address;
    wire [63:0] bins_write_data;
    wire [63:0] bins_read_data;

    averager_lane u_averager (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (1'b0),
        .step            (step & active),
        .next_step       (next_step & active),
        .error           (error),
        .average_read    (average_read),
        .read_word       (read_word),
        .average_write   (averaged_at[5]),
        .average_first   (first_at[5]),
        .write_word      (word5),
        .readout_read    (readout_read),
        .readout_word    (readout_word),
        .bins_read       (bins_read),
        .bins_write      (bins_write),
        .bins_address    (bins_address),
        .bins_write_data (bins_write_data),
        .bins_read_data  (bins_read_data)
    );

    sram_bins u_bins (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (1'b0),
        .test_mode  (1'b0),
        .read       (bins_read),
        .write      (bins_write),
        .address    (bins_address),
        .write_data (bins_write_data),
        .read_data  (bins_read_data)
    );

    assign u_bins.u_macro.watched_address = watched;
    assign u_bins.u_macro.other_word = other_word;

    wire        men = u_bins.u_macro.A_MEN;
    wire        wen = u_bins.u_macro.A_WEN;
    wire        ren = u_bins.u_macro.A_REN;
    wire [9:0]  address = u_bins.u_macro.A_ADDR;
    wire        reading = men & ren & ~wen;
    wire        writes_watched = men & wen & (address == watched);
    wire        reads_watched = reading & (address == watched);

    // Schedule of the watched word in each averaged record
    // LOW follows S(2W) and HIGH follows S(2W+1). DUE is the cycle after
    // S(2W+2), where the write goes, and DEFERRED the cycle after that, where
    // a write that met a read must go.
    localparam [2:0] IDLE = 3'd0;
    localparam [2:0] LOW = 3'd1;
    localparam [2:0] HIGH = 3'd2;
    localparam [2:0] DUE = 3'd3;
    localparam [2:0] DEFERRED = 3'd4;

    reg [2:0]  stage;
    reg        record_first;
    reg        record_last;
    reg [15:0] low_error;
    reg [15:0] high_error;
    reg [63:0] read_value;

    wire at_low = step & averaged_at[5] & watched_at[5] & ~odd_at[5];
    wire at_high = step & averaged_at[5] & watched_at[5] & odd_at[5];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage <= IDLE;
        end else begin
            case (stage)
                IDLE: if (at_low) stage <= LOW;
                LOW: if (at_high) stage <= HIGH;
                HIGH: if (step) stage <= DUE;
                DUE: stage <= writes_watched ? IDLE : DEFERRED;
                default: stage <= IDLE;
            endcase
        end
    end

    always @(posedge clk) begin
        if (at_low) begin
            record_first <= first_at[5];
            low_error <= error;
            read_value <= u_bins.u_macro.read_result;
        end
        if (at_high) begin
            high_error <= error;
            record_last <= last_at[5];
        end
    end

    // The expected word is taken at S(2W+2), where the lane takes its sum,
    // so that the solver compares registers bit for bit and never two
    // adders.
    wire [31:0] low_wide = {{16{low_error[15]}}, low_error};
    wire [31:0] high_wide = {{16{high_error[15]}}, high_error};
    reg  [63:0] expected;

    always @(posedge clk)
        if ((stage == HIGH) & step)
            expected <= record_first ? {high_wide, low_wide}
                                     : {read_value[63:32] + high_wide, read_value[31:0] + low_wide};

    // Statements, out of reset
    always @* begin
        if (started & rst_n) begin
            port_single: assert (!(men & wen & ren));
            read_at_step: assert (!(at_low & ~first_at[5]) | reads_watched);
            write_due: assert (!writes_watched | (stage == DUE) | (stage == DEFERRED));
            write_on_time: assert ((stage != DUE) | writes_watched | (reading & record_last));
            write_deferred: assert ((stage != DEFERRED) | writes_watched);
            write_sum: assert (!writes_watched | (u_bins.u_macro.merged == expected));
        end
    end

`ifdef MUTANT
    // Mutated lane
    // A copy of the lane with one change takes the same inputs and the
    // original's read data, which stands for both as long as the ports
    // agree. The macro takes A_DIN only in a write, so the copies must agree
    // on the port in every cycle and on the write data in a write.
    wire        mutant_read;
    wire        mutant_write;
    wire [9:0]  mutant_address;
    wire [63:0] mutant_write_data;

    averager_lane_mutant u_mutant (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (1'b0),
        .step            (step & active),
        .next_step       (next_step & active),
        .error           (error),
        .average_read    (average_read),
        .read_word       (read_word),
        .average_write   (averaged_at[5]),
        .average_first   (first_at[5]),
        .write_word      (word5),
        .readout_read    (readout_read),
        .readout_word    (readout_word),
        .bins_read       (mutant_read),
        .bins_write      (mutant_write),
        .bins_address    (mutant_address),
        .bins_write_data (mutant_write_data),
        .bins_read_data  (bins_read_data)
    );

    always @* begin
        if (started & rst_n) begin
            mutant_port: assert ((mutant_read == bins_read) & (mutant_write == bins_write) &
                                 (mutant_address == bins_address));
            mutant_data: assert (~bins_write | (mutant_write_data == bins_write_data));
        end
    end

`ifndef CONTROL
    // A write that waits for a read keeps the sum of the registers as they
    // stand, which the copy may take again.
    wire [63:0] sum_now = {u_averager.stored[63:32] + u_averager.high_wide,
                           u_averager.stored[31:0] + u_averager.low_wide};

    always @*
        if (started & rst_n) begin
            assert ((u_mutant.error_low == u_averager.error_low) &
                    (u_mutant.error_high == u_averager.error_high) &
                    (u_mutant.write_address == u_averager.write_address) &
                    (u_mutant.write_first == u_averager.write_first) &
                    (u_mutant.pair_open == u_averager.pair_open) &
                    (u_mutant.write_waiting == u_averager.write_waiting));
            assert (~u_averager.write_waiting | ((mutant_write_data == bins_write_data) &
                                                 (sum_now == bins_write_data)));
        end
`endif
`endif

`ifndef CONTROL
    // Inductive facts
    // They hold in every reachable state out of reset and make the
    // statements inductive at a depth of two.
    reg       readout_last;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            readout_last <= 1'b0;
        else
            readout_last <= readout_read;
    end

    wire [6:3] in_pair = averaged_at & ~odd_at;
    wire [6:3] pair_end = averaged_at & odd_at;
    wire [6:3] watched_even = in_pair & watched_at;
    wire [6:3] watched_odd = pair_end & watched_at;
    wire       pending = (stage == DUE) | (stage == DEFERRED);
    wire       reads5 = step & in_pair[5] & ~first_at[5];

    // A bin pair moves as one, and a pair that does not end its record is
    // followed by the next pair of that record.
    function automatic follows(input integer later);
        follows = (averaged_at[later] | (~odd_at[later] & ~watched_at[later] & ~last_at[later])) &
            (odd_at[later] | ~last_at[later]) &
            (~in_pair[later + 1] | (pair_end[later] & (watched_at[later] == watched_at[later + 1]) &
                                    (first_at[later] == first_at[later + 1]))) &
            (~pair_end[later] | in_pair[later + 1]) &
            (~pair_end[later + 1] | last_at[later + 1] | (in_pair[later] & (first_at[later] == first_at[later + 1])));
    endfunction

    always @* begin
        if (started & rst_n) begin
            // Word stream
            assert (follows(3) & follows(4) & follows(5));
            assert (averaged_at[6] | (~odd_at[6] & ~watched_at[6] & ~last_at[6]));
            assert (odd_at[6] | ~last_at[6]);
            assert ((tail == 2'd1) == (pair_end[6] & last_at[6]));
            assert (tail != 2'd3);
            assert (~watched_odd[3] | (since_watched == 3'd0));
            assert (~watched_even[4] | (since_watched == 3'd0));
            assert (~watched_odd[4] | (since_watched == 3'd1));
            assert (~watched_odd[5] | (since_watched == 3'd2));
            assert (~watched_odd[6] | (since_watched == 3'd3));
            assert (~watched_even[3] | (since_watched >= 3'd5));
            assert (~readout_last | ~averaged_at[5]);

            // Watched word
            assert ((stage == LOW) == watched_odd[5]);
            assert ((stage == HIGH) == watched_odd[6]);
            assert ((stage != DUE) | (since_watched == 3'd4));
            assert ((stage != DEFERRED) | (since_watched == 3'd4) | (since_watched == 3'd5));
            assert ((stage != DEFERRED) | record_last);
            assert ((stage != LOW) | (first_at[5] == record_first));
            assert ((stage != HIGH) | (last_at[6] == record_last));
            assert (stage <= DEFERRED);

            // Lane
            assert (u_averager.pair_open == pair_waits);
            assert ((stage != LOW) | (u_averager.error_low == low_error));
            assert ((stage != HIGH) | ((u_averager.error_low == low_error) &
                (u_averager.error_high == high_error) & (u_averager.write_address == watched) &
                (u_averager.write_first == record_first)));
            assert (~pending | ((bins_write_data == expected) & (u_averager.write_address == watched)));
            assert (~(pair_waits & ~watched_at[6]) | (u_averager.write_address != watched));
            assert (~u_averager.write_waiting | (stage == DUE) | (u_averager.write_address != watched));
            assert (~u_averager.write_waiting | (bins_read & reads5));
            assert (~bins_write | pending | (bins_address != watched));
            assert (~bins_read | readout_last | (reads5 & ((bins_address == watched) == watched_at[5])));

            // Read data
            assert ((stage != LOW) | record_first | ((u_bins.u_macro.A_DOUT == read_value) &
                (u_bins.read_taken | (u_bins.read_data_q == read_value))));
            assert ((stage != HIGH) | record_first | ((u_bins.u_macro.A_DOUT == read_value) &
                ~u_bins.read_taken & (u_bins.read_data_q == read_value)));
        end
    end
`endif

endmodule
