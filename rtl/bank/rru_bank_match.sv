// Key compare of one bucket half (four ways)
module rru_bank_match (
    input  logic [127:0] ways,
    input  logic [20:0]  key,
    input  logic [15:0]  pending_words,
    output logic [3:0]   key_hit,
    output logic [3:0]   empty,
    output logic         hit,
    output logic [10:0]  hit_entry,
    output logic [1:0]   hit_pending
);

    always_comb begin
        hit_entry = '0;
        hit_pending = '0;
        for (int way = 0; way < 4; way++) begin
            empty[way] = &ways[32*way +: 32];
            key_hit[way] = !empty[way] && ways[32*way+11 +: 21] == key;
            if (key_hit[way]) begin
                hit_entry = hit_entry | ways[32*way +: 11];
                for (int slot = 0; slot < 2; slot++) begin
                    hit_pending[slot] = hit_pending[slot] || ways[32*way+3 +: 8] == pending_words[8*slot +: 8];
                end
            end
        end
    end

    assign hit = |key_hit;

endmodule
