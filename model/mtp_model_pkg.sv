// Bit-exact reference model of the sector arithmetic and the top ranking.
//
// Use:
//   decode(word)                        superpoint fields (superpoint_t)
//   window_pass(link_valid, inner, middle, outer, window)
//                                       whether one lane's triplet passes its road window
//   bank_of(eta, phi), word_of(eta, phi)
//                                       placement of a grid point in the four banks
//   sector_record(inner, middle, outer, tag, chord, grid)
//                                       64-bit candidate record of one valid triplet
//   candidate_of(record, sector), ranking_key(candidate)
//                                       64-bit top candidate and its 24-bit sort key
//   mtp_grid                            coefficient word of every grid point, index eta * 32 + phi
//   mtp_crossing_model                  rank_slot() once per slot, in arrival order, gives the
//                                       closed crossings (with their three words) and the cuts
package mtp_model_pkg;

    localparam int SECTOR_LATENCY = 17;
    localparam int CONFIG_LATENCY = 5;
    localparam int CLOSE_TO_FIRST_WORD = 7;
    localparam logic [9:0] CHORD_RESET = 10'd512;
    localparam logic [31:0] WINDOW_RESET = 32'h7F807F80;

    typedef struct packed {
        logic signed [13:0] position;
        logic signed [7:0]  slope;
        logic [5:0]         road;
        logic [3:0]         quality;
    } superpoint_t;

    typedef struct packed {
        logic               charge;
        logic [15:0]        pt;
        logic [3:0]         quality;
        logic [5:0]         road;
        logic signed [16:0] sagitta;
        logic [5:0]         eta;
        logic [11:0]        crossing;
        logic [1:0]         phase;
    } record_t;

    typedef struct packed {
        logic               valid;
        logic [1:0]         sector;
        logic               charge;
        logic [15:0]        pt;
        logic [3:0]         quality;
        logic [5:0]         road;
        logic signed [16:0] sagitta;
        logic [5:0]         eta;
        logic [1:0]         phase;
        logic [8:0]         crossing;
    } candidate_t;

    // Lower corner, fractions and the four corner points of one grid cell
    typedef struct packed {
        logic [5:0] eta;
        logic [5:0] phi;
        logic [8:0] eta_fraction;
        logic [3:0] phi_fraction;
    } grid_cell_t;

    typedef struct packed {
        logic [11:0]       crossing;
        logic [3:0]        count;
        logic [2:0][127:0] words;
    } crossing_result_t;

    function automatic superpoint_t decode(logic [31:0] word);
        return superpoint_t'(word);
    endfunction

    // Top lane
    function automatic logic window_pass(logic [2:0] link_valid, logic [31:0] inner,
                                         logic [31:0] middle, logic [31:0] outer,
                                         logic [31:0] window);
        superpoint_t i = decode(inner);
        superpoint_t m = decode(middle);
        superpoint_t o = decode(outer);
        int inner_distance = (int'(i.position) - int'(m.position)) >>> 6;
        int outer_distance = (int'(o.position) - int'(m.position)) >>> 6;
        int inner_lower = int'($signed(window[7:0]));
        int inner_upper = int'($signed(window[15:8]));
        int outer_lower = int'($signed(window[23:16]));
        int outer_upper = int'($signed(window[31:24]));

        if (link_valid != 3'b111)
            return 1'b0;
        if (i.quality == 0 || m.quality == 0 || o.quality == 0)
            return 1'b0;
        return inner_distance >= inner_lower && inner_distance <= inner_upper
            && outer_distance >= outer_lower && outer_distance <= outer_upper;
    endfunction

    // Table placement
    function automatic logic [1:0] bank_of(logic [5:0] eta, logic [5:0] phi);
        return {phi[0], eta[0]};
    endfunction

    function automatic logic [8:0] word_of(logic [5:0] eta, logic [5:0] phi);
        return {eta[5:1], phi[4:1]};
    endfunction

    function automatic int unsigned point_index(int eta, int phi);
        return eta * 32 + phi;
    endfunction

    class mtp_grid;
        logic [31:0] word [2048];

        function logic [31:0] point(int eta, int phi);
            return word[point_index(eta, phi)];
        endfunction

        function void set_point(int eta, int phi, logic [31:0] value);
            word[point_index(eta, phi)] = value;
        endfunction
    endclass

    // Sector arithmetic
    function automatic int sagitta_of(logic [31:0] inner, logic [31:0] middle,
                                      logic [31:0] outer, logic [9:0] chord);
        int inner_weight = int'(chord);
        int outer_weight = 1024 - inner_weight;
        int chord_position;

        chord_position = (inner_weight * int'(decode(inner).position)
                          + outer_weight * int'(decode(outer).position) + 512) >>> 10;
        return int'(decode(middle).position) - chord_position;
    endfunction

    function automatic grid_cell_t cell_of(logic [31:0] middle);
        superpoint_t m = decode(middle);
        logic [13:0] u = 14'(int'(m.position) + 8192);
        logic [7:0] v = 8'(int'(m.slope) + 128);
        grid_cell_t grid_cell;

        grid_cell.eta = u[13:8];
        grid_cell.eta_fraction = {1'b0, u[7:0]};
        if (u[13:8] == 63) begin
            grid_cell.eta = 62;
            grid_cell.eta_fraction = 256;
        end
        grid_cell.phi = {1'b0, v[7:3]};
        grid_cell.phi_fraction = {1'b0, v[2:0]};
        if (v[7:3] == 31) begin
            grid_cell.phi = 30;
            grid_cell.phi_fraction = 8;
        end
        return grid_cell;
    endfunction

    // Bank b is read at these grid points for a grid_cell with lower corner (eta, phi)
    function automatic logic [5:0] bank_eta(grid_cell_t grid_cell, int bank);
        return (grid_cell.eta[0] == bank[0]) ? grid_cell.eta : grid_cell.eta + 1;
    endfunction

    function automatic logic [5:0] bank_phi(grid_cell_t grid_cell, int bank);
        return (grid_cell.phi[0] == bank[1]) ? grid_cell.phi : grid_cell.phi + 1;
    endfunction

    function automatic int field(logic [31:0] word, bit upper);
        return upper ? int'($signed(word[31:16])) : int'($signed(word[15:0]));
    endfunction

    function automatic int interpolate(grid_cell_t grid_cell, logic [31:0] c00, logic [31:0] c10,
                                       logic [31:0] c01, logic [31:0] c11, bit upper);
        int fe = int'(grid_cell.eta_fraction);
        int fp = int'(grid_cell.phi_fraction);
        int x0 = field(c00, upper) + (((field(c10, upper) - field(c00, upper)) * fe) >>> 8);
        int x1 = field(c01, upper) + (((field(c11, upper) - field(c01, upper)) * fe) >>> 8);

        return x0 + (((x1 - x0) * fp) >>> 3);
    endfunction

    function automatic logic [15:0] seed(int index);
        return 16'((((2 ** 23) / (129 + 2 * index)) + 1) >> 1);
    endfunction

    // pT from the magnitudes |B| and |sc|
    function automatic logic [15:0] pt_of(int unsigned field_magnitude,
                                          int unsigned sagitta_magnitude);
        int lead = 0;
        longint unsigned mantissa;
        longint unsigned first;
        longint unsigned product;
        longint unsigned error;
        longint unsigned reciprocal;
        longint unsigned pt;

        if (sagitta_magnitude == 0)
            return 16'hFFFF;
        for (int bit_index = 0; bit_index < 16; bit_index++)
            if (sagitta_magnitude[bit_index])
                lead = bit_index;

        mantissa = longint'(sagitta_magnitude) << (15 - lead);
        first = 64'(seed(int'(mantissa[14:9])));
        product = mantissa * first;
        error = ((64'd1 << 31) - product) >> 15;
        reciprocal = (first * error) >> 15;
        pt = (longint'(field_magnitude) * reciprocal) >> (lead + 7);
        return (pt > 64'hFFFF) ? 16'hFFFF : pt[15:0];
    endfunction

    // Record of one valid triplet; grid gives the coefficient words
    function automatic logic [63:0] sector_record(logic [31:0] inner, logic [31:0] middle,
                                                  logic [31:0] outer, logic [13:0] tag,
                                                  logic [9:0] chord, mtp_grid grid);
        superpoint_t i = decode(inner);
        superpoint_t m = decode(middle);
        superpoint_t o = decode(outer);
        grid_cell_t grid_cell = cell_of(middle);
        logic [31:0] c00 = grid.point(grid_cell.eta, grid_cell.phi);
        logic [31:0] c10 = grid.point(grid_cell.eta + 1, grid_cell.phi);
        logic [31:0] c01 = grid.point(grid_cell.eta, grid_cell.phi + 1);
        logic [31:0] c11 = grid.point(grid_cell.eta + 1, grid_cell.phi + 1);
        int field_integral = interpolate(grid_cell, c00, c10, c01, c11, 1'b1);
        int offset = interpolate(grid_cell, c00, c10, c01, c11, 1'b0);
        int corrected = sagitta_of(inner, middle, outer, chord) - offset;
        logic [13:0] u = 14'(int'(m.position) + 8192);
        record_t record;

        record.charge = (corrected < 0) ^ (field_integral < 0);
        record.pt = pt_of((field_integral < 0) ? -field_integral : field_integral,
                          (corrected < 0) ? -corrected : corrected);
        record.quality = i.quality;
        if (m.quality < record.quality)
            record.quality = m.quality;
        if (o.quality < record.quality)
            record.quality = o.quality;
        record.road = m.road;
        record.sagitta = 17'(corrected);
        record.eta = u[13:8];
        record.crossing = tag[13:2];
        record.phase = tag[1:0];
        return record;
    endfunction

    // Top candidate words
    function automatic logic [63:0] candidate_of(logic [63:0] record, logic [1:0] sector);
        record_t r = record_t'(record);
        candidate_t c;

        c.valid = 1'b1;
        c.sector = sector;
        c.charge = r.charge;
        c.pt = r.pt;
        c.quality = r.quality;
        c.road = r.road;
        c.sagitta = r.sagitta;
        c.eta = r.eta;
        c.phase = r.phase;
        c.crossing = r.crossing[8:0];
        return c;
    endfunction

    function automatic logic [23:0] ranking_key(logic [63:0] candidate);
        candidate_t c = candidate_t'(candidate);
        return {c.pt, c.quality, c.sector, c.phase};
    endfunction

    // Candidates must be sorted, best first
    function automatic crossing_result_t crossing_result(logic [11:0] crossing,
                                                         logic [63:0] ranked [$]);
        crossing_result_t result;
        logic [3:0][63:0] best = '0;

        for (int rank = 0; rank < 4 && rank < ranked.size(); rank++)
            best[rank] = ranked[rank];
        result.crossing = crossing;
        result.count = 4'(ranked.size());
        result.words[0] = {best[0], best[1]};
        result.words[1] = {best[2], best[3]};
        result.words[2] = {crossing, 4'(ranked.size()), 112'b0};
        return result;
    endfunction

    class mtp_crossing_model;
        crossing_result_t closed [$];
        logic [11:0] cut [$];
        int unsigned cut_count;
        protected logic [87:0] entries [$];
        protected logic [11:0] open_crossing;
        protected bit open;

        function new();
            reset();
        endfunction

        function void reset();
            entries.delete();
            open = 1'b0;
            cut_count = 0;
        endfunction

        // One slot of all four sectors; returns 1 when it closes its crossing
        function bit rank_slot(logic [3:0] valid, logic [3:0][63:0] records,
                               logic [13:0] tag);
            logic [63:0] ranked [$];

            // a crossing still open at a phase-0 slot was cut, whatever it held
            if (tag[1:0] == 0 && open) begin
                cut.push_back(open_crossing);
                if (cut_count < 16'hFFFF)
                    cut_count++;
                entries.delete();
            end

            open_crossing = tag[13:2];
            open = 1'b1;
            for (int sector = 0; sector < 4; sector++)
                if (valid[sector]) begin
                    logic [63:0] candidate = candidate_of(records[sector], 2'(sector));
                    entries.push_back({ranking_key(candidate), candidate});
                end
            if (tag[1:0] != 2)
                return 1'b0;

            entries.rsort();
            foreach (entries[index])
                ranked.push_back(entries[index][63:0]);
            closed.push_back(crossing_result(open_crossing, ranked));
            entries.delete();
            open = 1'b0;
            return 1'b1;
        endfunction
    endclass

endpackage
