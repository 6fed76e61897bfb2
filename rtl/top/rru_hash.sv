// Seeded XOR-shift hash of a logical page number into bank, bucket and key
module rru_hash (
    input  logic [31:0] lpn,
    input  logic [31:0] seed,
    output logic [2:0]  bank,
    output logic [7:0]  bucket,
    output logic [20:0] key
);

    logic [31:0] mixed;
    logic [31:0] first;
    logic [31:0] second;
    logic [31:0] hashed;

    assign mixed = lpn ^ seed;
    assign first = mixed ^ (mixed << 13);
    assign second = first ^ (first >> 17);
    assign hashed = second ^ (second << 5);

    assign bank = hashed[2:0];
    assign bucket = hashed[10:3];
    assign key = hashed[31:11];

endmodule
