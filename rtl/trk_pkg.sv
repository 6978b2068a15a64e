// ----------------------------------------------------------------------------
// trk_pkg.sv : shared types and constants of the tracker
// ----------------------------------------------------------------------------

package trk_pkg;

  // ==========================================================================
  // Sizes
  // ==========================================================================
  localparam int SATS         = 64;
  localparam int SLOTS        = 4;
  localparam int DUMP_SAMPLES = 256;
  localparam int PREAMBLE     = 1024;
  localparam int PAYLOAD_GAP  = 2560;
  localparam int DELAYS       = 8;
  localparam int BINS         = 3;
  localparam int QUEUE_DEPTH  = 8;

  // ==========================================================================
  // Field widths
  // ==========================================================================
  localparam int TW  = 48;
  localparam int FW  = 24;
  localparam int IW  = 24;
  localparam int AW  = 16;

  // code generator
  localparam logic [9:0] LFSR_SEED = 10'h3ff;

  // ==========================================================================
  // Sample bus, broadcast from the capture unit to every lane
  // ==========================================================================
  typedef struct packed {
    logic          valid;
    logic [3:0]    i;
    logic [3:0]    q;
    logic [IW-1:0] index;
  } smp_t;

  // ==========================================================================
  // Capture to search: one buffered preamble
  // ==========================================================================
  typedef struct packed {
    logic          valid;
    logic          bank;
    logic [3:0]    chan;
    logic [5:0]    sat;
    logic [FW-1:0] doppler;
    logic [15:0]   tau_c;
    logic [IW-1:0] start_index;
    logic [7:0]    dumps;
  } search_job_t;

  // search read of the preamble buffer, port B
  typedef struct packed {
    logic       en;
    logic       bank;
    logic [7:0] addr;
  } bank_rd_t;

  // ==========================================================================
  // Search to loop update: acquisition of one burst
  // ==========================================================================
  typedef struct packed {
    logic               valid;
    logic [3:0]         chan;
    logic [5:0]         sat;
    logic [FW-1:0]      freq;
    logic signed [17:0] tau;
    logic [IW-1:0]      start_index;
    logic [7:0]         dumps;
  } acq_t;

  // ==========================================================================
  // Lane to loop update: one dump register
  // ==========================================================================
  typedef struct packed {
    logic signed [AW-1:0] ie;
    logic signed [AW-1:0] qe;
    logic signed [AW-1:0] ip;
    logic signed [AW-1:0] qp;
    logic signed [AW-1:0] il;
    logic signed [AW-1:0] ql;
    logic [15:0]          stamp_lo;
    logic                 last;
  } dump_t;

  // ==========================================================================
  // Loop update to lanes: NCO load
  // ==========================================================================
  typedef struct packed {
    logic          valid;
    logic [3:0]    chan;
    logic          acq;
    logic [FW-1:0] freq;
    logic [FW-1:0] code_rate;
    logic [IW-1:0] start_index;
    logic [7:0]    dumps;
  } nco_load_t;

  // ==========================================================================
  // Loop update and capture to measurement: one record
  // ==========================================================================
  typedef struct packed {
    logic          valid;
    logic [7:0]    flags;
    logic [3:0]    chan;
    logic [5:0]    sat;
    logic [5:0]    dump_index;
    logic [TW-1:0] dump_stamp;
    logic [TW-1:0] write_stamp;
    logic [31:0]   phase;
    logic [FW-1:0] freq;
    logic [31:0]   code_phase;
    logic [15:0]   magnitude;
    logic [15:0]   phase_error;
  } record_t;

  typedef struct packed {
    logic          valid;
    logic [3:0]    chan;
    logic [5:0]    sat;
    logic [1:0]    reason;
    logic [TW-1:0] stamp;
  } miss_t;

  // record flags
  localparam int FLAG_MISSED   = 0;
  localparam int FLAG_QUEUED   = 1;
  localparam int FLAG_LAST     = 2;
  localparam int FLAG_FRESH    = 3;
  localparam int FLAG_RESERVED = 4;

  // missed reasons
  localparam logic [1:0] MISS_LATE    = 2'd1;
  localparam logic [1:0] MISS_BUSY    = 2'd2;
  localparam logic [1:0] MISS_CHANNEL = 2'd3;

  // ==========================================================================
  // Loop-state word, 192 bits over three 64-bit macros
  // ==========================================================================
  localparam int LS_FREQ_LO   = 0;
  localparam int LS_RATE_LO   = 24;
  localparam int LS_CRATE_LO  = 48;
  localparam int LS_PHASE_LO  = 72;
  localparam int LS_CPHASE_LO = 104;
  localparam int LS_EPH_LO    = 144;
  localparam int LS_DUMPS_LO  = 160;
  localparam int LS_ETAU_LO   = 168;
  localparam int LS_CHAN_LO   = 184;
  localparam int LS_RSVD_LO   = 188;

  // ==========================================================================
  // Prediction word, 128 bits over two 64-bit macros
  // ==========================================================================
  localparam int PR_EPOCH_LO   = 0;
  localparam int PR_DOPPLER_LO = 48;
  localparam int PR_RATE_LO    = 72;
  localparam int PR_DELAY_LO   = 96;

  localparam logic [FW-1:0] CODE_RATE_NOMINAL = 24'h800000;

endpackage
