`timescale 1ns/1ps
package ntb_model_pkg;

  import ntb_pkg::*;

  // HEADER KINDS
  typedef enum int {KIND_MWR, KIND_MSG, KIND_MRD, KIND_ATOMIC, KIND_OTHER} kind_t;

  // REGISTER MAP
  localparam logic [7:0] ADDR_ID        = 8'h00;
  localparam logic [7:0] ADDR_TAG_COUNT = 8'h08;
  localparam logic [7:0] ADDR_STAGE0    = 8'h10;
  localparam logic [7:0] ADDR_CMD       = 8'h30;
  localparam logic [7:0] ADDR_COUNTER0  = 8'h40;

  // The register map's TAG_READ code, under a name that the RTL package does not use.
  localparam logic [3:0] COMMAND_TAG_READ = 4'd9;

  localparam int COUNT_BAD_TYPE    = 0;
  localparam int COUNT_NO_WINDOW   = 1;
  localparam int COUNT_RID_MISS    = 2;
  localparam int COUNT_SEG_INVALID = 3;
  localparam int COUNT_DROP_TAG    = 4;
  localparam int COUNT_DROP_SOURCE = 5;
  localparam int NUM_COUNTERS      = 6;

  localparam logic [127:0] REQUEST_TAG_FIELDS = 128'h0000_0000_0000_0000_0000_FF00_0088_0000;
  localparam real NEVER = 1.0e15;
  localparam real FABRIC_PERIOD = 4.0;

  // FIELD ACCESS
  function automatic kind_t header_kind(logic [127:0] header);
    logic [2:0] format;
    logic [4:0] kind_type;
    format = header[31:29];
    kind_type = header[28:24];
    if (format[2]) return KIND_OTHER;
    if (kind_type == 5'b00000) return format[1] ? KIND_MWR : KIND_MRD;
    if (kind_type[4:3] == 2'b10 && format[0]) return KIND_MSG;
    if (format[1] && kind_type inside {5'b01100, 5'b01101, 5'b01110}) return KIND_ATOMIC;
    return KIND_OTHER;
  endfunction

  function automatic bit kind_posted(kind_t kind);
    return kind == KIND_MWR || kind == KIND_MSG;
  endfunction

  function automatic bit kind_may_take_tag(kind_t kind);
    return kind == KIND_MRD || kind == KIND_ATOMIC;
  endfunction

  function automatic logic [63:0] request_address(logic [127:0] header);
    if (header[29]) return {header[95:64], header[127:98], 2'b00};
    return {32'h0, header[95:66], 2'b00};
  endfunction

  function automatic logic [127:0] place_address(logic [127:0] header, logic [63:0] address);
    logic [1:0] hint;
    logic [127:0] result;
    hint = header[29] ? header[97:96] : header[65:64];
    result = header;
    if (address[63:32] == 32'h0) begin
      result[29] = 1'b0;
      result[95:64] = {address[31:2], hint};
      result[127:96] = 32'h0;
    end else begin
      result[29] = 1'b1;
      result[95:64] = address[63:32];
      result[127:96] = {address[31:2], hint};
    end
    return result;
  endfunction

  function automatic logic [8:0] request_tag(logic [127:0] header);
    return {header[19], header[47:40]};
  endfunction

  function automatic logic [8:0] completion_tag(logic [127:0] header);
    return {header[19], header[79:72]};
  endfunction

  function automatic bit completion_kind_ok(logic [127:0] header);
    return header[28:24] == 5'b01010 && (header[31:29] == 3'b000 || header[31:29] == 3'b010);
  endfunction

  function automatic bit completion_is_last(logic [127:0] header);
    int bytes_carried;
    int byte_count;
    bytes_carried = (header[9:0] == 10'd0) ? 4096 : 4 * int'(header[9:0]);
    byte_count = (header[43:32] == 12'd0) ? 4096 : int'(header[43:32]);
    if (header[47:45] != 3'b000) return 1;
    if (header[31:29] == 3'b000) return 1;
    return byte_count <= bytes_carried - int'(header[65:64]);
  endfunction

  function automatic string dword_difference(logic [127:0] expected, logic [127:0] seen);
    string text;
    text = "";
    for (int i = 0; i < 4; i++)
      if (expected[32*i +: 32] !== seen[32*i +: 32])
        text = {text, $sformatf(" DW%0d %08h/%08h", i, expected[32*i +: 32], seen[32*i +: 32])};
    return text;
  endfunction

  // RECORDS
  typedef struct packed {
    logic        valid;
    logic [15:0] proxy;
    logic [15:0] source;
  } cam_entry_t;

  typedef struct {
    int      version;
    window_t value;
  } window_record_t;

  typedef struct {
    int         version;
    cam_entry_t value;
  } cam_record_t;

  typedef struct {
    int          version;
    bit          known;
    bit          has_other;  // a write of unknown outcome leaves the old value possible
    logic [63:0] value;
    logic [63:0] other;
  } segment_record_t;

  typedef struct {
    bit           error;
    bit           unknown;
    logic [3:0]   code;
    bit           takes_tag;
    int           window;
    logic [127:0] header;
    logic [15:0]  port_tag;
  } translation_t;

  typedef struct {
    int           seq;
    int           take_cycle;
    realtime      take_time;
    logic [127:0] header;
    logic [15:0]  source_tag;
    kind_t        kind;
    bit           passed;
    int           exact_tag;
  } request_record_t;

  typedef struct {
    int           take_cycle;
    realtime      take_time;
    int           tag;
    bit           drop;
    bit           maybe;
    bit           last;
    int           event_id;
    logic [127:0] header;
    logic [15:0]  port_tag;
  } completion_record_t;

  typedef struct {
    int      tag;
    int      deadline_seq;
    int      cause_seq;
  } obligation_t;

  typedef struct {
    int      id;
    int      counter;
    int      alternative;   // the other counter that may take the event, or -1
    realtime earliest;
    realtime latest;
    bit      maybe;
  } count_event_t;

  // WHAT THE BENCH LEARNS FROM ONE CROSSBAR HEADER
  typedef struct {
    string        message;
    bit           takes_tag;
    bit           error;
    logic [3:0]   code;
    int           tag;
    int           lane;
    logic [15:0]  dest;
    logic [127:0] header;
    logic [127:0] original;
  } xbar_result_t;

  typedef enum int {TAG_FREE, TAG_OUTSTANDING, TAG_QUARANTINED, TAG_UNSURE} tag_state_t;

  // Whether the last TAG_READ left a release target that a TAG_RELEASE may act on.
  typedef enum int {TARGET_NONE, TARGET_SET, TARGET_MAYBE} target_mode_t;

  // Tag state codes of the tag read layout. STATE_UNKNOWN stands for a state that may change within the read.
  localparam int STATE_QUARANTINED = 0;
  localparam int STATE_FREE        = 1;
  localparam int STATE_OUTSTANDING = 2;
  localparam int STATE_UNKNOWN     = -1;

  // One AHB transfer as the model follows it.
  typedef struct {
    bit          write;
    logic [7:0]  address;
    logic [31:0] data;
    realtime     start;
    int          version;
    logic [3:0]  command;
    int          index;
    bit          command_valid;
    bit          served;
    logic [63:0] segment_old;
    bit          segment_old_known;
    int          drained[$];
  } ahb_transfer_t;

  class ntb_model;

    int num_windows;
    real core_period;
    bit exact_latency;
    int request_latency;
    int completion_latency;

    // TABLE HISTORY
    int              version;
    realtime         version_start[$];
    realtime         version_end[$];
    // Sized to a power of two: the simulator loses pushes made in a loop over an array of queues of any
    // other size.
    window_record_t  window_log[32][$];
    cam_record_t     cam_log[NUM_CAM][$];
    segment_record_t segment_log[SEG_ENTRIES][$];

    // TAGS
    tag_state_t     tag_state[NUM_TAGS];
    realtime        free_earliest[NUM_TAGS];
    realtime        free_latest[NUM_TAGS];
    realtime        outstanding_since[NUM_TAGS];
    int             retire_cycle[NUM_TAGS];
    bit             release_pending[NUM_TAGS];
    reverse_entry_t reverse[NUM_TAGS];
    bit             reverse_known[NUM_TAGS];
    bit             drain_pending;

    // RELEASE TARGET
    int           target_tag;
    target_mode_t target_mode;
    int           read_state_at_start;

    // SCOREBOARD
    request_record_t    lane_queue[NUM_LANES][$];
    completion_record_t completion_queue[$];
    obligation_t        obligations[$];
    int                 expected_tags[NUM_LANES][$];
    int                 next_seq;

    // REGISTERS
    logic [31:0] stage[8];
    logic [31:0] stage_other[8];
    bit          stage_has_other[8];
    bit          stage_any[8];

    // COUNTERS
    count_event_t events[$];
    int           next_event;
    realtime      clear_start[NUM_COUNTERS];
    realtime      clear_end[NUM_COUNTERS];

    // RESETS
    bit      core_in_reset;
    realtime reset_fall;
    realtime reset_rise;

    // AHB TRANSFER UNDER WAY
    bit          ahb_write;
    logic [7:0]  ahb_address;
    logic [31:0] ahb_data;
    realtime     ahb_start;
    int          ahb_version;
    logic [3:0]  ahb_command;
    int          ahb_index;
    bit          ahb_command_valid;
    bit          ahb_served;
    logic [2:0]  ahb_size;
    logic [63:0] ahb_segment_old;
    bit          ahb_segment_old_known;
    int          ahb_drained[$];

    // COMMAND LEFT RUNNING IN THE CORE BY A FABRIC RESET
    bit            running_valid;
    ahb_transfer_t running;

    // STATISTICS
    int headers_checked;
    int tags_checked;
    int completions_checked;
    int drops_predicted;
    int registers_checked;
    int error_headers;

    function new(int windows);
      num_windows = windows;
      core_period = 0.889;
      version = 0;
      version_start.push_back(0.0);
      version_end.push_back(0.0);
      for (int i = 0; i < MAX_WINDOWS; i++) window_log[i].push_back('{0, '0});
      for (int i = 0; i < NUM_CAM; i++) cam_log[i].push_back('{0, '0});
      for (int i = 0; i < SEG_ENTRIES; i++) segment_log[i].push_back('{0, 0, 0, 64'h0, 64'h0});
      for (int t = 0; t < NUM_TAGS; t++) begin
        tag_state[t] = TAG_QUARANTINED;
        free_earliest[t] = 0.0;
        free_latest[t] = 0.0;
        outstanding_since[t] = 0.0;
        retire_cycle[t] = -1000000;
        release_pending[t] = 0;
        reverse[t] = '0;
        reverse_known[t] = 0;
      end
      drain_pending = 0;
      target_tag = -1;
      target_mode = TARGET_NONE;
      read_state_at_start = STATE_UNKNOWN;
      running_valid = 0;
      for (int i = 0; i < 8; i++) begin
        stage[i] = 32'h0;
        stage_other[i] = 32'h0;
        stage_has_other[i] = 0;
        stage_any[i] = 0;
      end
      for (int c = 0; c < NUM_COUNTERS; c++) begin
        clear_start[c] = 0.0;
        clear_end[c] = 0.0;
      end
      next_seq = 0;
      next_event = 0;
      core_in_reset = 1;
      reset_fall = 0.0;
      reset_rise = NEVER;
      ahb_version = -1;
      exact_latency = 0;
      request_latency = 7;
      completion_latency = 5;
      headers_checked = 0;
      tags_checked = 0;
      completions_checked = 0;
      drops_predicted = 0;
      registers_checked = 0;
      error_headers = 0;
    endfunction

    // TABLE LOOKUP
    function window_t window_at(int index, int at_version);
      for (int i = window_log[index].size() - 1; i >= 0; i--)
        if (window_log[index][i].version <= at_version) return window_log[index][i].value;
      return '0;
    endfunction

    function cam_entry_t cam_at(int index, int at_version);
      for (int i = cam_log[index].size() - 1; i >= 0; i--)
        if (cam_log[index][i].version <= at_version) return cam_log[index][i].value;
      return '0;
    endfunction

    function segment_record_t segment_at(int index, int at_version);
      for (int i = segment_log[index].size() - 1; i >= 0; i--)
        if (segment_log[index][i].version <= at_version) return segment_log[index][i];
      return segment_log[index][0];
    endfunction

    function window_t window_now(int index);
      return window_at(index, version);
    endfunction

    function cam_entry_t cam_now(int index);
      return cam_at(index, version);
    endfunction

    function segment_record_t segment_now(int index);
      return segment_at(index, version);
    endfunction

    // Oldest version a header taken at this time may use.
    function int version_floor(realtime taken);
      for (int k = version; k >= 0; k--)
        if (version_end[k] < taken) return k;
      return 0;
    endfunction

    // Newest version a header leaving at this time may use.
    function int version_ceiling(realtime left);
      for (int k = version; k >= 0; k--)
        if (version_start[k] < left) return k;
      return 0;
    endfunction

    // TRANSLATION
    function translation_t translate(logic [127:0] header, int window_version, int cam_version,
                                     int segment_version, bit take_other);
      translation_t result;
      kind_t kind;
      logic [63:0] address;
      logic [63:0] new_address;
      logic [63:0] span;
      logic [63:0] entry;
      logic [15:0] proxy;
      logic [15:0] dest;
      logic [7:0] index;
      window_t window;
      cam_entry_t cam;
      segment_record_t record;
      bit cam_hit;

      kind = header_kind(header);
      address = request_address(header);
      result.error = 1;
      result.unknown = 0;
      result.takes_tag = 0;
      result.window = -1;
      result.header = header;
      if (!(kind inside {KIND_MWR, KIND_MRD, KIND_ATOMIC})) begin
        result.code = ERR_BAD_TYPE;
        result.port_tag = ERROR_TAG_BASE | 16'(ERR_BAD_TYPE);
        return result;
      end

      for (int w = 0; w < num_windows && result.window < 0; w++) begin
        window_t candidate;
        candidate = window_at(w, window_version);
        if (candidate.enable && ((address ^ candidate.base) & candidate.mask) == 64'h0) begin
          result.window = w;
          window = candidate;
        end
      end
      if (result.window < 0) begin
        result.code = ERR_NO_WINDOW;
        result.port_tag = ERROR_TAG_BASE | 16'(ERR_NO_WINDOW);
        return result;
      end

      cam_hit = 0;
      proxy = 16'h0;
      for (int e = 0; e < NUM_CAM && !cam_hit; e++) begin
        cam = cam_at(e, cam_version);
        if (cam.valid && cam.source == header[63:48]) begin
          cam_hit = 1;
          proxy = cam.proxy;
        end
      end
      if (!cam_hit) begin
        result.code = ERR_RID_MISS;
        result.port_tag = ERROR_TAG_BASE | 16'(ERR_RID_MISS);
        return result;
      end

      if (window.segmented) begin
        index = 8'((address >> window.seg_shift) + 64'(window.seg_offset));
        record = segment_at(index, segment_version);
        if (!record.known) begin
          result.unknown = 1;
          result.code = 4'd0;
          result.port_tag = 16'h0;
          return result;
        end
        entry = (take_other && record.has_other) ? record.other : record.value;
        if (!entry[0]) begin
          result.code = ERR_SEG_INVALID;
          result.port_tag = ERROR_TAG_BASE | 16'(ERR_SEG_INVALID);
          return result;
        end
        span = (64'h1 << window.seg_shift) - 64'h1;
        new_address = ({entry[63:20], 20'h0} & ~span) | (address & span);
        dest = entry[19:4];
      end else begin
        new_address = (window.translated & window.mask) | (address & ~window.mask);
        dest = window.dest_tag;
      end

      result.error = 0;
      result.code = 4'd0;
      result.header = place_address(header, new_address);
      result.header[63:48] = proxy;
      result.port_tag = dest;
      if (kind != KIND_MWR) begin
        result.takes_tag = 1;
        result.header = result.header & ~REQUEST_TAG_FIELDS;
      end
      return result;
    endfunction

    // Every translation that the specification allows for one header.
    function void candidates(request_record_t record, realtime left, ref translation_t list[$]);
      int low;
      int high;
      list.delete();
      low = version_floor(record.take_time);
      high = version_ceiling(left);
      if (high < low) high = low;
      for (int vw = low; vw <= high; vw++)
        for (int vc = low; vc <= high; vc++)
          for (int vs = low; vs <= high; vs++)
            for (int other = 0; other < 2; other++) begin
              translation_t result;
              bit seen;
              result = translate(record.header, vw, vc, vs, other[0]);
              seen = 0;
              foreach (list[i])
                if (list[i].header === result.header && list[i].port_tag === result.port_tag
                    && list[i].unknown == result.unknown)
                  seen = 1;
              if (!seen) list.push_back(result);
            end
    endfunction

    // REQUESTS
    function void expect_tag(int lane, int tag);
      expected_tags[lane].push_back(tag);
    endfunction

    function void request_taken(int lane, logic [127:0] header, logic [15:0] source_tag,
                                int cycle, realtime taken);
      request_record_t record;
      record.seq = next_seq++;
      record.take_cycle = cycle;
      record.take_time = taken;
      record.header = header;
      record.source_tag = source_tag;
      record.kind = header_kind(header);
      record.passed = 0;
      record.exact_tag = -1;
      if (kind_may_take_tag(record.kind) && expected_tags[lane].size() > 0)
        record.exact_tag = expected_tags[lane].pop_front();
      lane_queue[lane].push_back(record);
    endfunction

    function int headers_in_flight();
      int count;
      count = 0;
      for (int l = 0; l < NUM_LANES; l++) count += lane_queue[l].size();
      return count;
    endfunction

    function int tag_requests_in_flight();
      int count;
      count = 0;
      for (int l = 0; l < NUM_LANES; l++)
        for (int i = 0; i < lane_queue[l].size(); i++)
          if (kind_may_take_tag(lane_queue[l][i].kind)) count++;
      return count;
    endfunction

    function int oldest_tag_request();
      int oldest;
      oldest = next_seq;
      for (int l = 0; l < NUM_LANES; l++)
        for (int i = 0; i < lane_queue[l].size(); i++)
          if (kind_may_take_tag(lane_queue[l][i].kind) && lane_queue[l][i].seq < oldest)
            oldest = lane_queue[l][i].seq;
      return oldest;
    endfunction

    function bit tag_can_be_handed_out(int tag, realtime left);
      if (tag_state[tag] == TAG_UNSURE) return 1;
      return tag_state[tag] == TAG_FREE && free_earliest[tag] < left;
    endfunction

    // Tag rules for a header that leaves with a proxy tag.
    function string tag_handed_out(request_record_t record, int tag, logic [15:0] dest,
                                   realtime left);
      reverse_entry_t entry;
      if (!tag_can_be_handed_out(tag, left))
        return $sformatf("tag %0d handed out while %s", tag,
                         tag_state[tag] == TAG_OUTSTANDING ? "outstanding" :
                         tag_state[tag] == TAG_QUARANTINED ? "quarantined" : "retiring");
      if (record.exact_tag >= 0 && record.exact_tag != tag)
        return $sformatf("tag %0d handed out where the order of allocation gives %0d",
                         tag, record.exact_tag);

      // Lower tags that stayed free from the take to the exit must go to headers already in flight.
      for (int t = 0; t < tag; t++)
        if (tag_state[t] == TAG_FREE && free_latest[t] < record.take_time) begin
          obligation_t promise;
          promise.tag = t;
          promise.deadline_seq = next_seq - 1;
          promise.cause_seq = record.seq;
          obligations.push_back(promise);
        end
      for (int i = obligations.size() - 1; i >= 0; i--)
        if (obligations[i].tag == tag) obligations.delete(i);

      entry.requester_id = record.header[63:48];
      entry.original_tag = {record.header[23], record.header[19], record.header[47:40]};
      entry.traffic_class = record.header[22:20];
      entry.attributes = {record.header[18], record.header[13:12]};
      entry.source_tag = record.source_tag;
      entry.dest_tag = dest;
      reverse[tag] = entry;
      reverse_known[tag] = 1;
      if (target_tag == tag) target_mode = TARGET_NONE;
      tag_state[tag] = TAG_OUTSTANDING;
      outstanding_since[tag] = left;
      free_latest[tag] = NEVER;
      tags_checked++;
      return "";
    endfunction

    function string check_obligations();
      int oldest;
      oldest = oldest_tag_request();
      foreach (obligations[i])
        if (obligations[i].deadline_seq < oldest)
          return $sformatf("tag %0d was free for the whole life of header %0d but a higher tag was handed out",
                           obligations[i].tag, obligations[i].cause_seq);
      return "";
    endfunction

    // Match one crossbar header against the lane's queue under the ordering rules.
    function xbar_result_t xbar_output(int lane, logic [127:0] header, logic [15:0] port_tag,
                                       int cycle, realtime left);
      xbar_result_t result;
      translation_t list[$];
      string first_miss;
      result.message = "";
      result.takes_tag = 0;
      result.error = 0;
      result.code = 0;
      result.tag = -1;
      result.lane = lane;
      result.dest = port_tag;
      result.header = header;
      first_miss = "";

      if (lane_queue[lane].size() == 0) begin
        result.message = $sformatf("lane %0d: header %032h tag %04h with nothing in flight",
                                   lane, header, port_tag);
        return result;
      end

      for (int i = 0; i < lane_queue[lane].size(); i++) begin
        request_record_t record;
        bit may_park;
        record = lane_queue[lane][i];
        candidates(record, left, list);
        may_park = 0;
        foreach (list[c]) begin
          translation_t option;
          bit fits;
          option = list[c];
          if (option.takes_tag) may_park = 1;
          if (option.unknown) continue;
          if (i > 0 && option.takes_tag) continue;
          if (record.passed && !option.takes_tag) continue;
          if (option.takes_tag)
            fits = (header & ~REQUEST_TAG_FIELDS) === option.header && port_tag === option.port_tag
                   && header[23] === 1'b0;
          else
            fits = header === option.header && port_tag === option.port_tag;
          if (!fits) continue;

          // Match found
          for (int j = 0; j < i; j++) lane_queue[lane][j].passed = 1;
          lane_queue[lane].delete(i);
          result.original = record.header;
          result.error = option.error;
          result.code = option.code;
          result.takes_tag = option.takes_tag;
          headers_checked++;
          if (option.error) error_headers++;
          if (cycle - record.take_cycle < request_latency)
            result.message = $sformatf("lane %0d: header %0d left after %0d cycles, below the %0d of the specification",
                                       lane, record.seq, cycle - record.take_cycle, request_latency);
          else if (exact_latency && cycle - record.take_cycle != request_latency)
            result.message = $sformatf("lane %0d: header %0d left after %0d cycles without a stall",
                                       lane, record.seq, cycle - record.take_cycle);
          if (option.error) begin
            count_event_t counted;
            counted.id = next_event++;
            counted.counter = int'(option.code) - 1;
            counted.alternative = -1;
            counted.earliest = record.take_time;
            counted.latest = left;
            counted.maybe = 0;
            events.push_back(counted);
          end
          if (option.takes_tag && result.message == "") begin
            result.tag = int'(request_tag(header));
            result.message = tag_handed_out(record, result.tag, port_tag, left);
          end
          if (result.message == "") result.message = check_obligations();
          return result;
        end

        if (first_miss == "") begin
          if (list.size() > 0 && list[0].unknown)
            first_miss = $sformatf("header %0d hits a segment entry the bench never wrote", record.seq);
          else if (list.size() > 0)
            first_miss = $sformatf("header %0d expected tag %04h%s, seen tag %04h",
                                   record.seq, list[0].port_tag,
                                   dword_difference(list[0].header,
                                                    list[0].takes_tag ? header & ~REQUEST_TAG_FIELDS : header),
                                   port_tag);
        end
        if (!may_park) break;
      end
      result.message = $sformatf("lane %0d cycle %0d: no header in flight matches: %s", lane, cycle, first_miss);
      return result;
    endfunction

    // COMPLETIONS
    function int completions_in_flight(int tag);
      int count;
      count = 0;
      foreach (completion_queue[i])
        if (completion_queue[i].tag == tag && !completion_queue[i].drop) count++;
      return count;
    endfunction

    function int add_event(int counter, realtime earliest, bit maybe);
      count_event_t counted;
      counted.id = next_event++;
      counted.counter = counter;
      counted.alternative = -1;
      counted.earliest = earliest;
      counted.latest = NEVER;
      counted.maybe = maybe;
      events.push_back(counted);
      return counted.id;
    endfunction

    function int add_either_event(int counter, int alternative, realtime earliest);
      int id;
      id = add_event(counter, earliest, 0);
      events[events.size() - 1].alternative = alternative;
      return id;
    endfunction

    // True when no window or known segment entry, in any version, sends requests to this port tag.
    function bit foreign_port(logic [15:0] port_tag);
      for (int w = 0; w < MAX_WINDOWS; w++)
        foreach (window_log[w][i])
          if (window_log[w][i].value.dest_tag == port_tag) return 0;
      for (int s = 0; s < SEG_ENTRIES; s++)
        foreach (segment_log[s][i])
          if (segment_log[s][i].known && (segment_log[s][i].value[19:4] == port_tag
              || (segment_log[s][i].has_other && segment_log[s][i].other[19:4] == port_tag)))
            return 0;
      return 1;
    endfunction

    function int find_event(int id);
      foreach (events[i])
        if (events[i].id == id) return i;
      return -1;
    endfunction

    // Predicts one completion at the edge that takes it; returns a message when the bench made an undecidable case.
    function string completion_taken(logic [127:0] header, logic [15:0] port_tag, int cycle, realtime taken);
      completion_record_t record;
      int tag;
      record.take_cycle = cycle;
      record.take_time = taken;
      record.drop = 0;
      record.maybe = 0;
      record.last = 0;
      record.event_id = -1;
      record.header = header;
      record.port_tag = port_tag;
      tag = int'(completion_tag(header));
      record.tag = tag;

      if (!completion_kind_ok(header) || header[23]) begin
        record.drop = 1;
        record.event_id = add_event(COUNT_DROP_TAG, taken, 0);
      end else begin
        case (tag_state[tag])
          TAG_OUTSTANDING: begin
            if (port_tag != reverse[tag].dest_tag) begin
              record.drop = 1;
              // A release that runs first turns the drop into one for the tag.
              if (release_pending[tag]) record.event_id = add_either_event(COUNT_DROP_SOURCE, COUNT_DROP_TAG, taken);
              else record.event_id = add_event(COUNT_DROP_SOURCE, taken, 0);
            end else begin
              reverse_entry_t entry;
              entry = reverse[tag];
              record.header[95:80] = entry.requester_id;
              record.header[79:72] = entry.original_tag[7:0];
              record.header[23] = entry.original_tag[9];
              record.header[19] = entry.original_tag[8];
              record.header[22:20] = entry.traffic_class;
              record.header[18] = entry.attributes[2];
              record.header[13:12] = entry.attributes[1:0];
              record.port_tag = entry.source_tag;
              record.last = completion_is_last(header);
              if (release_pending[tag]) begin
                // The release under way may run before the lookup (drop, quarantined), after the
                // completion entered the match stage (delivered, quarantined), or with its retire (free).
                release_pending[tag] = 0;
                record.maybe = 1;
                record.event_id = add_event(COUNT_DROP_TAG, taken, 1);
                tag_state[tag] = TAG_UNSURE;
              end else if (record.last) begin
                tag_state[tag] = TAG_FREE;
                free_earliest[tag] = taken;
                free_latest[tag] = NEVER;
                retire_cycle[tag] = cycle;
              end
            end
          end
          TAG_FREE: begin
            // Up to four cycles behind the completion that retired the tag, the lookup still overlaps the
            // entry write of a new owner. Later, the tag may already belong to a read that has not left yet,
            // so only a completion from a partition that no request goes to is sure to be dropped.
            record.drop = 1;
            if (cycle - retire_cycle[tag] <= 4 || tag_requests_in_flight() == 0)
              record.event_id = add_event(COUNT_DROP_TAG, taken, 0);
            else if (foreign_port(port_tag))
              record.event_id = add_either_event(COUNT_DROP_TAG, COUNT_DROP_SOURCE, taken);
            else
              return $sformatf("completion for free tag %0d taken while reads are in flight", tag);
          end
          TAG_QUARANTINED: begin
            if (drain_pending)
              return $sformatf("completion for quarantined tag %0d taken during TAG_DRAIN", tag);
            record.drop = 1;
            record.event_id = add_event(COUNT_DROP_TAG, taken, 0);
          end
          default:
            return $sformatf("completion for tag %0d whose release outcome is not known yet", tag);
        endcase
      end
      if (record.drop) drops_predicted++;
      completion_queue.push_back(record);
      return "";
    endfunction

    function void completion_dropped(int i, realtime now);
      int index;
      index = find_event(completion_queue[i].event_id);
      if (index >= 0) begin
        events[index].latest = now;
        if (completion_queue[i].maybe) events[index].maybe = 0;
      end
    endfunction

    function string completion_output(logic [127:0] header, logic [15:0] port_tag, int cycle, realtime now);
      while (completion_queue.size() > 0) begin
        completion_record_t record;
        record = completion_queue[0];
        if (record.drop) begin
          completion_dropped(0, now);
          void'(completion_queue.pop_front());
          continue;
        end
        if (header === record.header && port_tag === record.port_tag) begin
          void'(completion_queue.pop_front());
          completions_checked++;
          if (record.maybe) begin
            int index;
            index = find_event(record.event_id);
            if (index >= 0) events.delete(index);
          end
          if (record.last) begin
            if (tag_state[record.tag] == TAG_FREE && retire_cycle[record.tag] == record.take_cycle)
              free_latest[record.tag] = now;
            // The retire has surely landed once the completion is offered.
            if (target_tag == record.tag) target_mode = TARGET_NONE;
          end
          if (cycle - record.take_cycle < completion_latency)
            return $sformatf("completion left after %0d cycles, below the %0d of the specification",
                             cycle - record.take_cycle, completion_latency);
          if (exact_latency && cycle - record.take_cycle != completion_latency)
            return $sformatf("completion left after %0d cycles without a stall", cycle - record.take_cycle);
          return "";
        end
        if (record.maybe) begin
          completion_queue[0].drop = 1;
          if (tag_state[record.tag] == TAG_UNSURE) tag_state[record.tag] = TAG_QUARANTINED;
          continue;
        end
        return $sformatf("completion cycle %0d: expected tag %04h%s, seen tag %04h", cycle,
                         record.port_tag, dword_difference(record.header, header), port_tag);
      end
      return $sformatf("completion %032h tag %04h with nothing in flight", header, port_tag);
    endfunction

    // QUIET POINT
    // Called once the bench has stopped offering and every output has had time to drain.
    function string settle(realtime now);
      foreach (events[i])
        if (events[i].latest == NEVER) events[i].latest = now;
      while (completion_queue.size() > 0) begin
        completion_record_t record;
        record = completion_queue.pop_front();
        if (record.maybe) begin
          record.drop = 1;
          if (tag_state[record.tag] == TAG_UNSURE) tag_state[record.tag] = TAG_QUARANTINED;
        end
        if (!record.drop)
          return $sformatf("completion for tag %0d taken at cycle %0d never left", record.tag, record.take_cycle);
      end
      for (int l = 0; l < NUM_LANES; l++)
        if (lane_queue[l].size() > 0)
          return $sformatf("lane %0d: header %0d taken at cycle %0d never left (%0d in flight)",
                           l, lane_queue[l][0].seq, lane_queue[l][0].take_cycle, lane_queue[l].size());
      for (int t = 0; t < NUM_TAGS; t++)
        if (tag_state[t] == TAG_FREE && free_latest[t] == NEVER) free_latest[t] = now;
      if (obligations.size() > 0)
        return $sformatf("tag %0d was free for the whole life of header %0d but a higher tag was handed out",
                         obligations[0].tag, obligations[0].cause_seq);
      return "";
    endfunction

    function bit quiet();
      foreach (completion_queue[i])
        if (!completion_queue[i].drop && !completion_queue[i].maybe) return 0;
      return headers_in_flight() == 0;
    endfunction

    // Free tags, lowest first.
    function void free_tags(ref int list[$]);
      list.delete();
      for (int t = 0; t < NUM_TAGS; t++)
        if (tag_state[t] == TAG_FREE) list.push_back(t);
    endfunction


    function int count_tags(tag_state_t state);
      int count;
      count = 0;
      for (int t = 0; t < NUM_TAGS; t++)
        if (tag_state[t] == state) count++;
      return count;
    endfunction

    // Settles a release whose outcome the bench read back from TAG_COUNT.
    function void release_outcome(int tag, bit quarantined);
      tag_state[tag] = quarantined ? TAG_QUARANTINED : TAG_FREE;
      if (!quarantined && free_latest[tag] == NEVER) free_latest[tag] = free_earliest[tag];
    endfunction

    // RESETS
    function void core_reset_fall(realtime now);
      core_in_reset = 1;
      reset_fall = now;
      reset_rise = NEVER;
    endfunction

    function void core_reset_rise(realtime now);
      core_in_reset = 0;
      reset_rise = now;
    endfunction

    // Applied at the third core edge after the pin falls, once the last outputs of the old state have been matched.
    function void core_reset_acts(realtime now);
      for (int l = 0; l < NUM_LANES; l++) begin
        lane_queue[l].delete();
        expected_tags[l].delete();
      end
      completion_queue.delete();
      obligations.delete();
      events.delete();
      version++;
      version_start.push_back(reset_fall);
      version_end.push_back(reset_fall);
      for (int i = 0; i < MAX_WINDOWS; i++) window_log[i].push_back('{version, '0});
      for (int i = 0; i < NUM_CAM; i++) cam_log[i].push_back('{version, '0});
      for (int t = 0; t < NUM_TAGS; t++) begin
        tag_state[t] = TAG_QUARANTINED;
        release_pending[t] = 0;
        retire_cycle[t] = -1000000;
        // An entry write in flight at the reset may or may not have landed.
        reverse_known[t] = 0;
      end
      drain_pending = 0;
      target_mode = TARGET_NONE;
      running_valid = 0;
      for (int i = 0; i < 8; i++) begin
        stage[i] = 32'h0;
        stage_has_other[i] = 0;
        stage_any[i] = 0;
      end
      for (int c = 0; c < NUM_COUNTERS; c++) begin
        clear_start[c] = reset_fall;
        clear_end[c] = now;
      end
    endfunction

    // AHB
    function bit command_valid(logic [3:0] command, int index);
      case (command)
        CMD_WIN_WRITE, CMD_WIN_READ: return index < num_windows;
        CMD_CAM_WRITE, CMD_CAM_READ: return index < NUM_CAM;
        CMD_SEG_WRITE, CMD_SEG_READ: return index < SEG_ENTRIES;
        CMD_TAG_RELEASE, COMMAND_TAG_READ: return index < NUM_TAGS;
        CMD_TAG_DRAIN: return 1;
        default: return 0;
      endcase
    endfunction

    function window_t window_from_stage();
      window_t window;
      window.base = {stage[1], stage[0]};
      window.mask = {stage[3], stage[2]};
      window.translated = {stage[5], stage[4]};
      window.dest_tag = stage[6][15:0];
      window.seg_offset = stage[6][23:16];
      window.seg_shift = stage[6][29:24];
      window.segmented = stage[6][30];
      window.enable = stage[6][31];
      return window;
    endfunction

    function bit stage_known(int first, int count);
      for (int i = first; i < first + count; i++)
        if (stage_has_other[i] || stage_any[i]) return 0;
      return 1;
    endfunction

    function void open_version(realtime now);
      version++;
      version_start.push_back(now);
      version_end.push_back(NEVER);
      ahb_version = version;
    endfunction

    function string ahb_begin(bit write, logic [7:0] address, logic [31:0] data, realtime now,
                              logic [2:0] size = 3'b010);
      ahb_write = write;
      ahb_address = address;
      ahb_data = data;
      ahb_start = now;
      ahb_version = -1;
      ahb_command = data[3:0];
      ahb_index = int'(data[24:16]);
      ahb_command_valid = 0;
      ahb_size = size;
      ahb_served = size == 3'b010 && address[1:0] == 2'b00;
      if (!(write && address == ADDR_CMD) || !ahb_served) return "";
      ahb_command_valid = command_valid(ahb_command, ahb_index);
      if (!ahb_command_valid || core_in_reset) return "";

      case (ahb_command)
        CMD_WIN_WRITE: begin
          if (!stage_known(0, 7)) return "WIN_WRITE from staging words the model does not know";
          open_version(now);
          window_log[ahb_index].push_back('{version, window_from_stage()});
        end
        CMD_CAM_WRITE: begin
          cam_entry_t entry;
          if (!stage_known(0, 2)) return "CAM_WRITE from staging words the model does not know";
          entry.source = stage[0][15:0];
          entry.proxy = stage[0][31:16];
          entry.valid = stage[1][0];
          open_version(now);
          cam_log[ahb_index].push_back('{version, entry});
        end
        CMD_SEG_WRITE: begin
          segment_record_t record;
          segment_record_t old;
          if (!stage_known(0, 2)) return "SEG_WRITE from staging words the model does not know";
          old = segment_now(ahb_index);
          ahb_segment_old = old.value;
          ahb_segment_old_known = old.known && !old.has_other;
          open_version(now);
          record.version = version;
          record.known = 1;
          record.has_other = 0;
          record.value = {stage[1], stage[0]};
          record.other = 64'h0;
          segment_log[ahb_index].push_back(record);
        end
        COMMAND_TAG_READ: read_state_at_start = state_code(ahb_index, now);
        CMD_TAG_RELEASE: begin
          int tag;
          tag = ahb_index;
          if (target_tag != tag || target_mode == TARGET_NONE) begin
            // No target: nothing changes.
          end else if (tag_state[tag] == TAG_OUTSTANDING && completions_in_flight(tag) == 0) begin
            if (target_mode == TARGET_SET) release_pending[tag] = 1;
            else tag_state[tag] = TAG_UNSURE;
          end else if (completions_in_flight(tag) > 0) begin
            // The completion may be looked up before or after the release.
            foreach (completion_queue[i])
              if (completion_queue[i].tag == tag && !completion_queue[i].drop) begin
                completion_queue[i].maybe = 1;
                completion_queue[i].event_id = add_event(
                    tag_state[tag] == TAG_OUTSTANDING ? COUNT_DROP_TAG : COUNT_DROP_TAG, now, 1);
              end
            tag_state[tag] = TAG_UNSURE;
          end
        end
        CMD_TAG_DRAIN: begin
          drain_pending = 1;
          ahb_drained.delete();
          for (int t = 0; t < NUM_TAGS; t++)
            if (tag_state[t] == TAG_QUARANTINED || tag_state[t] == TAG_UNSURE) begin
              ahb_drained.push_back(t);
              tag_state[t] = TAG_FREE;
              free_earliest[t] = now;
              free_latest[t] = NEVER;
            end
        end
        default: ;
      endcase
      return "";
    endfunction

    function logic [31:0] counter_low(int counter, realtime start);
      int count;
      count = 0;
      foreach (events[i])
        if (events[i].counter == counter && events[i].alternative < 0 && !events[i].maybe
            && events[i].earliest > clear_end[counter] && events[i].latest < start)
          count++;
      return count;
    endfunction

    function logic [31:0] counter_high(int counter, realtime finish);
      int count;
      count = 0;
      foreach (events[i])
        if ((events[i].counter == counter || events[i].alternative == counter)
            && events[i].latest >= clear_start[counter] && events[i].earliest < finish)
          count++;
      if (counter <= COUNT_SEG_INVALID) count += headers_in_flight();
      return count;
    endfunction

    function string check_read(logic [7:0] address, logic [31:0] data, realtime finish);
      logic [31:0] expected;
      registers_checked++;
      if (address >= ADDR_STAGE0 && address < ADDR_CMD && address[1:0] == 2'b00) begin
        int i;
        i = (address - ADDR_STAGE0) >> 2;
        if (stage_any[i] || (stage_has_other[i] && data === stage_other[i])) begin
          stage[i] = data;
          stage_any[i] = 0;
          stage_has_other[i] = 0;
          return "";
        end
        if (data !== stage[i])
          return $sformatf("STAGE%0d read %08h, expected %08h%s", i, data, stage[i],
                           stage_has_other[i] ? $sformatf(" or %08h", stage_other[i]) : "");
        stage_has_other[i] = 0;
        return "";
      end
      if (address >= ADDR_COUNTER0 && address < ADDR_COUNTER0 + 8'd24 && address[1:0] == 2'b00) begin
        int counter;
        logic [31:0] low;
        logic [31:0] high;
        counter = (address - ADDR_COUNTER0) >> 2;
        low = counter_low(counter, ahb_start);
        high = counter_high(counter, finish);
        if (data < low || data > high)
          return $sformatf("counter at %02h read %0d, expected %0d to %0d", address, data, low, high);
        return "";
      end
      if (address == ADDR_TAG_COUNT) begin
        int outstanding;
        int settled;
        int quarantined;
        int unsure;
        int retiring;
        int pending;
        outstanding = count_tags(TAG_OUTSTANDING);
        quarantined = count_tags(TAG_QUARANTINED);
        unsure = count_tags(TAG_UNSURE);
        settled = 0;
        retiring = 0;
        pending = 0;
        // A tag that left during the transfer may have been allocated after the count was sampled.
        for (int t = 0; t < NUM_TAGS; t++) begin
          if (tag_state[t] == TAG_OUTSTANDING && !release_pending[t] && outstanding_since[t] < ahb_start) settled++;
          if (tag_state[t] == TAG_FREE && free_latest[t] >= ahb_start) retiring++;
          if (release_pending[t]) pending++;
        end
        if (int'(data[9:0]) < settled
            || int'(data[9:0]) > outstanding + retiring + unsure + tag_requests_in_flight())
          return $sformatf("TAG_COUNT outstanding %0d, expected %0d to %0d", data[9:0], settled,
                           outstanding + retiring + unsure + tag_requests_in_flight());
        if ((!drain_pending && int'(data[25:16]) < quarantined)
            || int'(data[25:16]) > quarantined + unsure + pending + (drain_pending ? NUM_TAGS : 0))
          return $sformatf("TAG_COUNT quarantined %0d, expected %0d to %0d", data[25:16], quarantined,
                           quarantined + unsure + pending);
        if (data[15:10] !== 6'h0 || data[31:26] !== 6'h0)
          return $sformatf("TAG_COUNT reserved bits set: %08h", data);
        return "";
      end
      if (address == ADDR_ID) expected = {16'h4E54, 8'h01, 8'(num_windows)};
      else expected = 32'h0;
      if (data !== expected)
        return $sformatf("register %02h read %08h, expected %08h", address, data, expected);
      return "";
    endfunction

    function void apply_write(realtime finish);
      if (ahb_address >= ADDR_STAGE0 && ahb_address < ADDR_CMD) begin
        int i;
        i = (ahb_address - ADDR_STAGE0) >> 2;
        stage[i] = ahb_data;
        stage_has_other[i] = 0;
        stage_any[i] = 0;
      end else if (ahb_address >= ADDR_COUNTER0 && ahb_address < ADDR_COUNTER0 + 8'd24) begin
        int counter;
        counter = (ahb_address - ADDR_COUNTER0) >> 2;
        clear_start[counter] = ahb_start;
        clear_end[counter] = finish;
        // An event that either counter may hold stays possible in the other one.
        for (int i = events.size() - 1; i >= 0; i--) begin
          if (events[i].latest >= ahb_start) continue;
          if (events[i].counter == counter && events[i].alternative < 0) begin
            events.delete(i);
          end else if (events[i].counter == counter) begin
            events[i].counter = events[i].alternative;
            events[i].alternative = -1;
            events[i].maybe = 1;
          end else if (events[i].alternative == counter) begin
            events[i].alternative = -1;
            events[i].maybe = 1;
          end
        end
      end else if (ahb_address == ADDR_CMD) begin
        apply_command(finish);
      end
    endfunction

    function void apply_command(realtime finish);
      case (ahb_command)
        CMD_WIN_READ: begin
          window_t window;
          window = window_now(ahb_index);
          stage[0] = window.base[31:0];
          stage[1] = window.base[63:32];
          stage[2] = window.mask[31:0];
          stage[3] = window.mask[63:32];
          stage[4] = window.translated[31:0];
          stage[5] = window.translated[63:32];
          stage[6] = {window.enable, window.segmented, window.seg_shift, window.seg_offset, window.dest_tag};
          for (int i = 0; i < 7; i++) begin
            stage_has_other[i] = 0;
            stage_any[i] = 0;
          end
        end
        CMD_CAM_READ: begin
          cam_entry_t entry;
          entry = cam_now(ahb_index);
          stage[0] = {entry.proxy, entry.source};
          stage[1] = {31'h0, entry.valid};
          for (int i = 0; i < 2; i++) begin
            stage_has_other[i] = 0;
            stage_any[i] = 0;
          end
        end
        CMD_SEG_READ: begin
          segment_record_t record;
          record = segment_now(ahb_index);
          stage[0] = record.value[31:0];
          stage[1] = record.value[63:32];
          stage_other[0] = record.other[31:0];
          stage_other[1] = record.other[63:32];
          for (int i = 0; i < 2; i++) begin
            stage_has_other[i] = record.has_other;
            stage_any[i] = !record.known;
          end
        end
        CMD_TAG_RELEASE: begin
          if (release_pending[ahb_index]) begin
            release_pending[ahb_index] = 0;
            tag_state[ahb_index] = TAG_QUARANTINED;
          end
          target_mode = TARGET_NONE;
        end
        COMMAND_TAG_READ: tag_read_result(ahb_index, finish);
        CMD_TAG_DRAIN: begin
          drain_pending = 0;
          for (int t = 0; t < NUM_TAGS; t++)
            if (tag_state[t] == TAG_FREE && free_latest[t] == NEVER && free_earliest[t] == ahb_start)
              free_latest[t] = finish;
        end
        default: ;
      endcase
    endfunction

    // TAG READ
    function int state_code(int tag, realtime now);
      case (tag_state[tag])
        TAG_OUTSTANDING: return release_pending[tag] ? STATE_UNKNOWN : STATE_OUTSTANDING;
        TAG_QUARANTINED: return drain_pending ? STATE_UNKNOWN : STATE_QUARANTINED;
        TAG_FREE: begin
          if (free_latest[tag] >= now) return STATE_UNKNOWN;
          if (tag_requests_in_flight() > 0) return STATE_UNKNOWN;
          return STATE_FREE;
        end
        default: return STATE_UNKNOWN;
      endcase
    endfunction

    // STAGE0 to STAGE2 after a TAG_READ, and the release target that it leaves.
    function void tag_read_result(int tag, realtime finish);
      int state;
      bit entry_known;
      reverse_entry_t entry;
      state = state_code(tag, finish);
      entry = reverse[tag];
      entry_known = reverse_known[tag] && (tag_state[tag] inside {TAG_OUTSTANDING, TAG_QUARANTINED}
                                           || tag_requests_in_flight() == 0);
      stage[0] = {entry.traffic_class, entry.attributes, entry.original_tag, entry.requester_id};
      stage[1] = {entry.dest_tag, entry.source_tag};
      for (int i = 0; i < 2; i++) begin
        stage_has_other[i] = 0;
        stage_any[i] = !entry_known;
      end
      stage[2] = 32'(state < 0 ? 0 : state);
      stage_has_other[2] = 0;
      stage_any[2] = state == STATE_UNKNOWN || read_state_at_start == STATE_UNKNOWN;
      if (!stage_any[2] && read_state_at_start != state) begin
        stage_other[2] = 32'(read_state_at_start);
        stage_has_other[2] = 1;
      end

      target_tag = tag;
      if (read_state_at_start == STATE_OUTSTANDING && state == STATE_OUTSTANDING) target_mode = TARGET_SET;
      else if (read_state_at_start inside {STATE_OUTSTANDING, STATE_UNKNOWN}
               || state inside {STATE_OUTSTANDING, STATE_UNKNOWN})
        target_mode = TARGET_MAYBE;
      else target_mode = TARGET_NONE;
    endfunction

    // TRANSFER RECORDS
    function ahb_transfer_t current_transfer();
      ahb_transfer_t transfer;
      transfer.write = ahb_write;
      transfer.address = ahb_address;
      transfer.data = ahb_data;
      transfer.start = ahb_start;
      transfer.version = ahb_version;
      transfer.command = ahb_command;
      transfer.index = ahb_index;
      transfer.command_valid = ahb_command_valid;
      transfer.served = ahb_served;
      transfer.segment_old = ahb_segment_old;
      transfer.segment_old_known = ahb_segment_old_known;
      transfer.drained = ahb_drained;
      return transfer;
    endfunction

    function void load_transfer(ahb_transfer_t transfer);
      ahb_write = transfer.write;
      ahb_address = transfer.address;
      ahb_data = transfer.data;
      ahb_start = transfer.start;
      ahb_version = transfer.version;
      ahb_command = transfer.command;
      ahb_index = transfer.index;
      ahb_command_valid = transfer.command_valid;
      ahb_served = transfer.served;
      ahb_segment_old = transfer.segment_old;
      ahb_segment_old_known = transfer.segment_old_known;
      ahb_drained = transfer.drained;
    endfunction

    // A command that a fabric reset cut off after it reached the core ends before the next transfer served.
    function void finish_running(realtime finish);
      ahb_transfer_t current;
      if (!running_valid) return;
      current = current_transfer();
      load_transfer(running);
      close_version(finish);
      apply_write(finish);
      load_transfer(current);
      running_valid = 0;
    endfunction

    // Ends a transfer whose address phase the slave sampled in fabric reset: ERROR and no effect.
    function void ahb_refused(realtime finish);
      close_version(finish);
      if (!(ahb_write && ahb_address == ADDR_CMD && ahb_command_valid)) return;
      if (ahb_command == CMD_SEG_WRITE) begin
        if (ahb_version >= 0) segment_log[ahb_index].delete(segment_log[ahb_index].size() - 1);
      end else begin
        undo_command();
      end
    endfunction

    // The segment entry of an unfinished SEG_WRITE may hold either value.
    function void segment_write_uncertain();
      int last;
      if (ahb_version < 0 || !(ahb_address == ADDR_CMD && ahb_command == CMD_SEG_WRITE)) return;
      last = segment_log[ahb_index].size() - 1;
      if (ahb_segment_old_known) begin
        segment_log[ahb_index][last].has_other = 1;
        segment_log[ahb_index][last].other = ahb_segment_old;
      end else begin
        segment_log[ahb_index][last].known = 0;
      end
    endfunction

    // A command that ended with ERROR had no effect, except that a segment write may have landed.
    function void undo_command();
      case (ahb_command)
        CMD_SEG_WRITE: segment_write_uncertain();
        CMD_WIN_WRITE: begin
          int last;
          last = window_log[ahb_index].size() - 1;
          if (ahb_version >= 0 && window_log[ahb_index][last].version == ahb_version)
            window_log[ahb_index].delete(last);
        end
        CMD_CAM_WRITE: begin
          int last;
          last = cam_log[ahb_index].size() - 1;
          if (ahb_version >= 0 && cam_log[ahb_index][last].version == ahb_version)
            cam_log[ahb_index].delete(last);
        end
        CMD_TAG_RELEASE: release_pending[ahb_index] = 0;
        CMD_TAG_DRAIN: begin
          foreach (ahb_drained[i]) tag_state[ahb_drained[i]] = TAG_QUARANTINED;
          drain_pending = 0;
        end
        default: ;
      endcase
    endfunction

    function void close_version(realtime finish);
      if (ahb_version >= 0) version_end[ahb_version] = finish;
    endfunction

    // Ends a transfer that the slave answered. Returns a message when the answer breaks a rule.
    function string ahb_end(bit error_response, logic [31:0] read_data, realtime finish);
      bit affected;
      bit started_in_reset;
      bit early_after_reset;
      string message;
      message = "";
      finish_running(finish);
      affected = finish > reset_fall && ahb_start < reset_fall;
      started_in_reset = ahb_start >= reset_fall && ahb_start < reset_rise;
      early_after_reset = ahb_start >= reset_rise
                          && ahb_start < reset_rise + 3.0 * core_period + 4.0 * FABRIC_PERIOD;
      close_version(finish);

      // transfers that are not served
      if (!ahb_served) begin
        if (!error_response)
          message = $sformatf("%s of %02h with size %03b ended OKAY", ahb_write ? "write" : "read", ahb_address,
                              ahb_size);
        return message;
      end

      if (started_in_reset) begin
        if (!error_response) message = $sformatf("transfer to %02h during core reset ended OKAY", ahb_address);
        if (ahb_write && ahb_address == ADDR_CMD && ahb_command == CMD_SEG_WRITE) segment_write_uncertain();
        return message;
      end

      if (affected) begin
        // Pending when the core entered reset: either answer, and a core register loses the effect.
        if (ahb_write && ahb_address == ADDR_CMD && ahb_command == CMD_SEG_WRITE && error_response)
          segment_write_uncertain();
        if (!error_response && !ahb_write && ahb_address == ADDR_ID) message = check_read(ahb_address, read_data, finish);
        return message;
      end

      if (early_after_reset && error_response) begin
        if (ahb_write && ahb_address == ADDR_CMD && ahb_command_valid) undo_command();
        return "";
      end

      if (ahb_write && ahb_address == ADDR_CMD && !ahb_command_valid) begin
        if (!error_response) return $sformatf("command %0d index %0d ended OKAY", ahb_command, ahb_index);
        return "";
      end
      if (error_response)
        return $sformatf("%s of %02h data %08h ended with ERROR", ahb_write ? "write" : "read", ahb_address, ahb_data);
      if (ahb_write) apply_write(finish);
      else message = check_read(ahb_address, read_data, finish);
      return message;
    endfunction

    // Ends a transfer that a fabric reset cut off. One that surely reached the core still takes effect once.
    function string ahb_lost(bit may_have_acted, bit reached, realtime finish);
      if (!ahb_served) return "";
      if (reached && ahb_write && ahb_address == ADDR_CMD && ahb_command_valid && !core_in_reset) begin
        running = current_transfer();
        running_valid = 1;
        return "";
      end
      close_version(finish);
      if (!ahb_write) return "";
      if (reached && !core_in_reset) begin
        apply_write(finish);
        return "";
      end
      if (ahb_address >= ADDR_STAGE0 && ahb_address < ADDR_CMD) begin
        int i;
        i = (ahb_address - ADDR_STAGE0) >> 2;
        // Only one other value is tracked, so a second uncertain write leaves the word unknown.
        if (may_have_acted && stage_has_other[i] && stage_other[i] !== ahb_data && stage[i] !== ahb_data) begin
          stage_any[i] = 1;
          stage_has_other[i] = 0;
        end else if (may_have_acted && !stage_any[i] && !stage_has_other[i]) begin
          stage_other[i] = ahb_data;
          stage_has_other[i] = stage[i] !== ahb_data;
        end
        return "";
      end
      if (ahb_address == ADDR_CMD && ahb_command == CMD_SEG_WRITE) begin
        if (may_have_acted) segment_write_uncertain();
        else if (ahb_version >= 0) segment_log[ahb_index].delete(segment_log[ahb_index].size() - 1);
        return "";
      end
      if (ahb_address == ADDR_CMD && (ahb_command == CMD_SEG_READ || ahb_command == CMD_CAM_READ
                                      || ahb_command == CMD_WIN_READ)) begin
        for (int i = 0; i < 7; i++) stage_any[i] = may_have_acted;
        return "";
      end
      if (ahb_address == ADDR_CMD && ahb_command == COMMAND_TAG_READ && ahb_command_valid) begin
        if (may_have_acted) begin
          for (int i = 0; i < 3; i++) stage_any[i] = 1;
          target_tag = ahb_index;
          target_mode = TARGET_MAYBE;
        end
        return "";
      end
      if (ahb_address >= ADDR_COUNTER0 && ahb_address < ADDR_COUNTER0 + 8'd24) begin
        int counter;
        counter = (ahb_address - ADDR_COUNTER0) >> 2;
        if (may_have_acted) clear_end[counter] = finish;
        return "";
      end
      if (ahb_address == ADDR_CMD && ahb_command_valid)
        return "the bench cut off a table or tag command whose outcome it cannot follow";
      return "";
    endfunction

  endclass

endpackage
