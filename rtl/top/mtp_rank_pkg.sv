// Candidate entry of the top ranking
package mtp_rank_pkg;

    typedef struct packed {
        logic        valid;
        logic [15:0] pt;
        logic [3:0]  quality;
        logic [1:0]  sector;
        logic [1:0]  phase;
    } rank_key_t;

    typedef struct packed {
        logic        charge;
        logic [5:0]  road;
        logic [16:0] sagitta;
        logic [5:0]  eta;
    } rank_payload_t;

    typedef struct packed {
        rank_key_t     key;
        rank_payload_t payload;
    } rank_candidate_t;

endpackage
