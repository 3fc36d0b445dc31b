// Replay of the directed cases in tests/cases against their expected outputs

localparam int CASE_LINES = 32768;

localparam int CK_CMD         = 1;
localparam int CK_CPL         = 2;
localparam int CK_LOOKUP      = 3;
localparam int CK_FILL        = 4;
localparam int CK_AXI_WRITE   = 5;
localparam int CK_AXI_READ    = 6;
localparam int CK_WAIT        = 7;
localparam int CK_CORE_RESET  = 8;
localparam int CK_AXIL_RESET  = 9;
localparam int CK_BOTH_RESETS = 10;

localparam int CE_RESP   = 1;
localparam int CE_RESULT = 2;
localparam int CE_FLUSH  = 3;
localparam int CE_AXI    = 4;

string        case_name = "";
logic [311:0] case_stimulus [CASE_LINES];
logic [311:0] case_expected [CASE_LINES];
int           case_pos [5];
int           case_left [5];
int           case_index [5];
longint       case_cmds_sent = 0;
longint       case_lookups_sent = 0;
longint       case_resps = 0;
longint       case_results = 0;
longint       case_compared = 0;
bit [31:0]    case_axi_data;
int           case_axi_resp;

// Generations in the files count from each zone's own base, its generation
// right after the case's first sweep. The base is learned per zone: bits
// [3:0] from the first lookup result, all 24 bits from the first flushed
// page with a mask bit set.
bit  [23:0] case_base [ZONES];
bit         case_base4_known [ZONES];
bit         case_base24_known [ZONES];

function automatic void case_learn4(int zone, bit [3:0] seen, bit [3:0] expected, string what);
    bit [3:0] base = seen - expected;
    if (case_base4_known[zone]) begin
        `TB_CHECK(base == case_base[zone][3:0],
            $sformatf("%s: generation bits %0d, expected %0d", what, seen, expected + case_base[zone][3:0]))
    end else begin
        case_base[zone][3:0] = base;
        case_base4_known[zone] = 1'b1;
    end
endfunction

function automatic void case_learn24(int zone, bit [23:0] seen, bit [23:0] expected, string what);
    bit [23:0] base = seen - expected;
    if (case_base24_known[zone]) begin
        `TB_CHECK(base == case_base[zone],
            $sformatf("%s: extent generation %h, expected %h", what, seen, expected + case_base[zone]))
    end else begin
        if (case_base4_known[zone])
            `TB_CHECK(base[3:0] == case_base[zone][3:0],
                $sformatf("%s: extent generation %h, expected low bits %h", what, seen,
                expected[3:0] + case_base[zone][3:0]))
        case_base[zone] = base;
        case_base4_known[zone] = 1'b1;
        case_base24_known[zone] = 1'b1;
    end
endfunction

// Next expected line of a kind, in file order
function automatic bit [288:0] case_next(int kind, string what, output bit found);
    found = case_left[kind] > 0;
    if (!found) begin
        `TB_ERROR($sformatf("case %s: %s not expected (%0d of its kind seen)", case_name, what, case_index[kind]))
        return '0;
    end
    while (case_expected[case_pos[kind]][311:304] != kind)
        case_pos[kind]++;
    case_index[kind]++;
    case_left[kind]--;
    case_pos[kind]++;
    return case_expected[case_pos[kind] - 1][288:0];
endfunction

function automatic void case_check_resp(bit [63:0] data);
    bit found;
    bit [288:0] expected;
    expected = case_next(CE_RESP, "host_resp", found);
    case_resps++;
    if (!found)
        return;
    case_compared++;
    `TB_CHECK(data == expected[63:0], $sformatf("case %s: host_resp %0d is %h, expected %h", case_name,
        case_index[CE_RESP], data, expected[63:0]))
endfunction

function automatic void case_check_result(bit [95:0] data);
    bit found;
    bit [288:0] expected;
    string what;
    expected = case_next(CE_RESULT, "rdp_res", found);
    case_results++;
    if (!found)
        return;
    case_compared++;
    what = $sformatf("case %s: rdp_res %0d", case_name, case_index[CE_RESULT]);
    if (!expected[288]) begin
        `TB_CHECK(data == expected[95:0], $sformatf("%s is %h, expected %h", what, data, expected[95:0]))
        return;
    end
    `TB_CHECK({data[95:23], data[18:0]} == {expected[95:23], expected[18:0]},
        $sformatf("%s is %h, expected %h with a relative generation", what, data, expected[95:0]))
    if (data[33:23] == expected[33:23])
        case_learn4(data[33:23], data[22:19], expected[22:19], what);
endfunction

function automatic void case_check_flush(bit [287:0] data);
    bit found;
    bit [288:0] expected;
    string what;
    int zone = data[266:256];
    bit [3:0] mask;
    expected = case_next(CE_FLUSH, "fbe_flush", found);
    mask = expected[284:281];
    if (!found)
        return;
    case_compared++;
    what = $sformatf("case %s: fbe_flush %0d", case_name, case_index[CE_FLUSH]);
    `TB_CHECK({data[287:281], data[276:256]} == {expected[287:281], expected[276:256]},
        $sformatf("%s header %h, expected %h", what, data[287:256], expected[287:256]))
    if (data[266:256] != expected[266:256])
        return;
    // The first masked extent gives the whole base, then everything is compared
    for (int index = 0; index < 4; index++)
        if (mask[index] && expected[288]) begin
            case_learn24(zone, data[64 * index + 35 +: 24], expected[64 * index + 35 +: 24], what);
            break;
        end
    if (expected[288])
        case_learn4(zone, data[280:277], expected[280:277], what);
    else
        `TB_CHECK(data[280:277] == expected[280:277], $sformatf("%s generation bits differ", what))
    for (int index = 0; index < 4; index++) begin
        bit [63:0] seen = data[64 * index +: 64];
        bit [63:0] want = expected[64 * index +: 64];
        `TB_CHECK(seen[63:59] == 0, $sformatf("%s extent %0d bits [63:59] not zero", what, index))
        if (mask[index]) begin
            if (expected[288])
                want[58:35] = want[58:35] + case_base[zone];
            `TB_CHECK(seen == want, $sformatf("%s extent %0d is %h, expected %h", what, index, seen, want))
        end
    end
endfunction

// A fill carries relative generations, moved onto the zone's base
function automatic bit [287:0] case_fill(bit [288:0] payload);
    bit [287:0] page = payload[287:0];
    int zone = page[266:256];
    if (!payload[288])
        return page;
    if (!case_base24_known[zone] && page[284:281] != 0)
        `TB_ERROR($sformatf("case %s: fill of zone %0d before its generation base is known", case_name, zone))
    page[280:277] = page[280:277] + case_base[zone][3:0];
    for (int index = 0; index < 4; index++)
        if (page[281 + index])
            page[64 * index + 35 +: 24] = page[64 * index + 35 +: 24] + case_base[zone];
    return page;
endfunction

// Port lines are run by a process of their own, so that inputs change only
// at clock edges in step with the design, and a line with no idle cycles
// follows the previous transfer back to back. The test thread runs the
// other lines (AXI, waits and resets) when handed them.
int     case_line = 0;
bit     case_running = 1'b0;
bit     case_handoff = 1'b0;
bit     case_port_busy = 1'b0;
int     case_port_kind = 0;
longint case_ready_at = 0;

function automatic int case_idle(int line);
    return case_stimulus[line][303:289];
endfunction

function automatic bit case_port_taken();
    case (case_port_kind)
        CK_CMD:    return host_cmd_valid && host_cmd_ready;
        CK_CPL:    return fbe_cpl_valid && fbe_cpl_ready;
        CK_LOOKUP: return rdp_lkp_valid && rdp_lkp_ready;
        default:   return fbe_fill_valid && fbe_fill_ready;
    endcase
endfunction

always @(posedge clk_core) begin
    if (case_running && !case_handoff) begin
        if (case_port_busy && case_port_taken()) begin
            case (case_port_kind)
                CK_CMD:    host_cmd_valid <= 1'b0;
                CK_CPL:    fbe_cpl_valid <= 1'b0;
                CK_LOOKUP: rdp_lkp_valid <= 1'b0;
                default:   fbe_fill_valid <= 1'b0;
            endcase
            case_port_busy = 1'b0;
            case_line++;
            case_ready_at = cycle + case_idle(case_line);
        end
        if (!case_port_busy && cycle >= case_ready_at) begin
            logic [311:0] line;
            int kind;
            line = case_stimulus[case_line];
            kind = line[311:304];
            if (line === '0) begin
                case_running = 1'b0;
            end else if (kind >= CK_CMD && kind <= CK_FILL) begin
                case_port_busy = 1'b1;
                case_port_kind = kind;
                case (kind)
                    CK_CMD: begin
                        case_cmds_sent++;
                        host_cmd_data <= line[127:0];
                        host_cmd_valid <= 1'b1;
                    end
                    CK_CPL: begin
                        fbe_cpl_data <= line[63:0];
                        fbe_cpl_valid <= 1'b1;
                    end
                    CK_LOOKUP: begin
                        case_lookups_sent++;
                        rdp_lkp_data <= line[63:0];
                        rdp_lkp_valid <= 1'b1;
                    end
                    default: begin
                        fbe_fill_data <= case_fill(line[288:0]);
                        fbe_fill_valid <= 1'b1;
                    end
                endcase
            end else begin
                case_handoff = 1'b1;
            end
        end
    end
end

// A line handed to the test thread is over
function automatic void case_line_done();
    case_line++;
    case_ready_at = cycle + case_idle(case_line);
    case_handoff = 1'b0;
endfunction

// Wait until the expected lines of every kind counted so far have been seen
task automatic case_wait_counts(bit [63:0] counts);
    longint start = cycle;
    forever begin
        if (case_index[CE_RESP] >= counts[15:0] && case_index[CE_RESULT] >= counts[31:16] &&
                case_index[CE_FLUSH] >= counts[47:32] && case_index[CE_AXI] >= counts[63:48])
            break;
        @(posedge clk_core);
        if (cycle > start + 40000) begin
            `TB_ERROR($sformatf("case %s: waiting for %0d responses, %0d results, %0d flushes; seen %0d, %0d, %0d",
                case_name, counts[15:0], counts[31:16], counts[47:32], case_index[CE_RESP], case_index[CE_RESULT],
                case_index[CE_FLUSH]))
            break;
        end
    end
endtask

// AXI, wait and reset lines, run by the test thread
task automatic case_run_line(logic [311:0] line);
    int kind = line[311:304];
    bit [288:0] payload = line[288:0];
    case (kind)
        CK_AXI_WRITE: begin
            int id = axi_submit(1'b1, payload[43:32], payload[31:0], 4'hF, 0);
            axi_wait(id);
            axi_take(id, case_axi_data, case_axi_resp);
        end
        CK_AXI_READ: begin
            int id = axi_submit(1'b0, payload[43:32], '0, '0, 0);
            axi_wait(id);
            axi_take(id, case_axi_data, case_axi_resp);
            case_check_read(payload[43:32], case_axi_data, case_axi_resp);
        end
        CK_WAIT:
            case_wait_counts(payload[63:0]);
        CK_CORE_RESET: begin
            core_reset_assert();
            wait_cycles(8);
            core_reset_release();
            while (!host_cmd_ready)
                @(posedge clk_core);
        end
        CK_AXIL_RESET:
            reset_axil(8);
        default: begin
            reset_both(8, 1'b0);
            while (!host_cmd_ready)
                @(posedge clk_core);
        end
    endcase
    case_line_done();
endtask

function automatic void case_check_read(int address, bit [31:0] data, int resp);
    bit found;
    bit [288:0] expected;
    expected = case_next(CE_AXI, "AXI read", found);
    if (!found)
        return;
    case_compared++;
    `TB_CHECK(resp == expected[33:32] && data == expected[31:0],
        $sformatf("case %s: read of %h gave %h resp %0d, expected %h resp %0d", case_name, address, data, resp,
        expected[31:0], expected[33:32]))
endfunction

function automatic bit case_file_exists(string path);
    int fd = $fopen(path, "r");
    if (fd == 0)
        return 1'b0;
    $fclose(fd);
    return 1'b1;
endfunction

task automatic case_names(string directory, ref string names [$]);
    string list;
    string path;
    int fd;
    if ($value$plusargs("cases=%s", list)) begin
        string name = "";
        for (int i = 0; i < list.len(); i++) begin
            if (list[i] == 8'd44) begin
                if (name.len() > 0)
                    names.push_back(name);
                name = "";
            end else begin
                name = {name, string'(list[i])};
            end
        end
        if (name.len() > 0)
            names.push_back(name);
        return;
    end
    path = {directory, "/cases.txt"};
    fd = $fopen(path, "r");
    if (fd == 0)
        return;
    while (!$feof(fd)) begin
        string line;
        string name = "";
        if ($fgets(line, fd) == 0)
            break;
        for (int i = 0; i < line.len(); i++) begin
            if (line[i] == 8'd35 || (line[i] == 8'd47 && i + 1 < line.len() && line[i + 1] == 8'd47))
                break;
            if (line[i] > 8'd32)
                name = {name, string'(line[i])};
        end
        if (name.len() > 0)
            names.push_back(name);
    end
    $fclose(fd);
endtask

task automatic run_one_case(string directory, string name);
    string stimulus_path = {directory, "/", name, ".stim.hex"};
    string expected_path = {directory, "/", name, ".expect.hex"};
    int lines = 0;
    longint compared = case_compared;
    longint case_start = cycle;
    case_name = name;
    if (!case_file_exists(stimulus_path) || !case_file_exists(expected_path)) begin
        `TB_ERROR($sformatf("case %s: %s or %s missing", name, stimulus_path, expected_path))
        return;
    end
    for (int i = 0; i < CASE_LINES; i++) begin
        case_stimulus[i] = '0;
        case_expected[i] = '0;
    end
    $readmemh(stimulus_path, case_stimulus);
    $readmemh(expected_path, case_expected);

    // Expected outputs by kind
    for (int kind = 0; kind < 5; kind++) begin
        case_pos[kind] = 0;
        case_left[kind] = 0;
        case_index[kind] = 0;
    end
    for (int i = 0; i < CASE_LINES; i++) begin
        int kind = case_expected[i][311:304];
        if (case_expected[i] === '0)
            break;
        if ($isunknown(case_expected[i]) || kind < CE_RESP || kind > CE_AXI || case_expected[i][303:289] != 0) begin
            `TB_ERROR($sformatf("case %s: expected line %0d malformed", name, i + 1))
            return;
        end
        case_left[kind]++;
    end
    for (int zone = 0; zone < ZONES; zone++) begin
        case_base4_known[zone] = 1'b0;
        case_base24_known[zone] = 1'b0;
        case_base[zone] = '0;
    end
    case_cmds_sent = 0;
    case_lookups_sent = 0;
    case_resps = 0;
    case_results = 0;
    traffic_defaults();
    for (int i = 0; i < CASE_LINES && case_stimulus[i] !== '0; i++) begin
        if ($isunknown(case_stimulus[i]) || case_stimulus[i][311:304] < CK_CMD ||
                case_stimulus[i][311:304] > CK_BOTH_RESETS) begin
            `TB_ERROR($sformatf("case %s: stimulus line %0d malformed", name, i + 1))
            return;
        end
        lines++;
    end
    case_mode = 1'b1;
    case_line = 0;
    case_port_busy = 1'b0;
    case_handoff = 1'b0;
    case_ready_at = cycle + 1 + case_idle(0);
    case_running = 1'b1;

    while (case_running) begin
        @(posedge clk_core);
        if (case_handoff)
            case_run_line(case_stimulus[case_line]);
        if (cycle > case_start + 400000) begin
            `TB_ERROR($sformatf("case %s: stuck at stimulus line %0d", name, case_line + 1))
            case_running = 1'b0;
        end
    end

    // Nothing more may come out
    wait_cycles(64);
    for (int kind = 1; kind < 5; kind++)
        `TB_CHECK(case_left[kind] == 0, $sformatf("case %s: %0d expected outputs of kind %0d never seen",
            name, case_left[kind], kind))
    $display("case %s: %0d stimulus lines, %0d outputs compared", name, lines, case_compared - compared);
    case_mode = 1'b0;
endtask

task automatic run_cases(output bit claimed);
    string directory = "tests/cases";
    string names [$];
    claimed = 1'b0;
    void'($value$plusargs("case_dir=%s", directory));
    power_up(run_seed);
    case_names(directory, names);
    if (names.size() == 0) begin
        `TB_ERROR($sformatf("no directed cases: %s/cases.txt is missing or empty and no +cases given", directory))
        return;
    end
    foreach (names[i])
        run_one_case(directory, names[i]);
    model_core_reset();
    claimed = case_compared > 0;
endtask
