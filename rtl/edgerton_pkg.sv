// Shared constants of the Edgerton-RX core

package edgerton_pkg;

    // Sizes
    localparam int NUM_CHANNELS = 16;
    localparam int MAX_REPLY_BITS = 128;
    localparam int STATE_SWEEP_CYCLES = 64;

    // Register addresses
    localparam logic [7:0] REG_ID = 8'h00;
    localparam logic [7:0] REG_CONTROL = 8'h01;
    localparam logic [7:0] REG_STATUS = 8'h02;
    localparam logic [7:0] REG_CHANNEL_ENABLE = 8'h03;
    localparam logic [7:0] REG_COEF_INDEX = 8'h04;
    localparam logic [7:0] REG_COEF_DATA = 8'h05;
    localparam logic [7:0] REG_CHANNEL_CONFIG = 8'h10;
    localparam logic [7:0] REG_CHANNEL_LENGTH = 8'h20;
    localparam logic [7:0] REG_RECORDS_SENT = 8'h30;
    localparam logic [7:0] REG_REPLIES_DROPPED = 8'h31;
    localparam logic [7:0] REG_CRC_ERRORS = 8'h32;
    localparam logic [7:0] REG_RECORDS_DISCARDED = 8'h33;
    localparam logic [7:0] REG_LONGEST_TRACEBACK = 8'h34;
    localparam logic [7:0] REG_LONGEST_CLEAR = 8'h35;
    localparam logic [7:0] REG_FIRST_SAMPLE_I = 8'h36;
    localparam logic [7:0] REG_QUEUE_OVERFLOWS = 8'h37;
    localparam logic [7:0] REG_PROTOCOL_ERRORS = 8'h38;

    localparam logic [15:0] CHIP_ID = 16'hED52;

    // CONTROL bits
    localparam int CONTROL_RECEIVE = 0;
    localparam int CONTROL_DATAPATH_RESET = 1;
    localparam int CONTROL_CLEAR_STATISTICS = 2;

    // STATUS bits
    localparam int STATUS_COEF_VALID = 0;
    localparam int STATUS_RECEIVING = 1;
    localparam int STATUS_RESET_BUSY = 2;
    localparam int STATUS_BIST_DONE = 3;
    localparam int STATUS_BIST_FAIL = 4;
    localparam int STATUS_COEF_LOST = 5;

    // CHANNEL_CONFIG fields
    localparam int CONFIG_BIN_LSB = 0;
    localparam int CONFIG_ENCODING_LSB = 5;
    localparam int CONFIG_BLF_LSB = 8;

    // Metric word fields
    localparam int METRIC_FIRST = 52;
    localparam int METRIC_LAST = 53;
    localparam int METRIC_MILLER = 54;
    localparam int METRIC_START_LSB = 55;
    localparam int METRIC_TRUNCATED = 57;

    // CRC-16 of the air interface
    localparam logic [15:0] CRC16_POLY = 16'h1021;
    localparam logic [15:0] CRC16_PRESET = 16'hFFFF;
    localparam logic [15:0] CRC16_RESIDUE = 16'h1D0F;

    // Host packets
    localparam logic [3:0] HOST_WRITE = 4'h1;
    localparam logic [3:0] HOST_READ = 4'h2;
    localparam logic [3:0] HOST_READ_ANSWER = 4'hA;
    localparam logic [3:0] HOST_RECORD = 4'h5;

endpackage
