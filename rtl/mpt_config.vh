// ---------------------------------------------------------------------------
// mpt_config.vh  Block-wide sizes and schedule constants
// ---------------------------------------------------------------------------

// Lanes per tile, set from the first synthesis
localparam integer LANES            = 6;

// Edge interval of the static schedule, in cycles
localparam integer EMBED_PRODUCTS   = 33;
localparam integer INTER_PRODUCTS   = 42;
localparam integer EMBED_INTERVAL   = (EMBED_PRODUCTS + LANES + 1) / (LANES + 2);
localparam integer INTER_INTERVAL   = (INTER_PRODUCTS + LANES + 1) / (LANES + 2);

// Domain limits
localparam integer ATOMS            = 64;
localparam integer MAX_EDGES        = 1024;
localparam integer TENSOR_BEATS     = 576;
