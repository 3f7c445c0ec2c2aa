// Testbench traffic source

import hfc_tb_pkg::*;

class hfc_tb_traffic;

  beat_t           beats  [4][$];
  expected_t       wanted [4][$];
  register_write_t writes [$];
  int              shared_total;
  int              longest;
  int              counts [16];
  int              half_life_client;
  int              half_life_uri;
  bit              mark_new;

  // Own counter model
  int              client_count  [longint];
  logic [23:0]     client_stamp  [longint];
  longint          client_owner  [int];
  int              uri_count     [int];
  logic [21:0]     uri_tag       [int];
  logic [23:0]     uri_stamp     [int];
  int              uri_total     [string];
  int              flow_sequence [int];
  int              uri_serial;
  int              source_serial;
  int unsigned     filler;
  int unsigned     order_state;
  int              unused_fill;

  function new();
    shared_total  = 0;
    longest       = 0;
    mark_new      = 1'b1;
    uri_serial    = 0;
    source_serial = 0;
    filler        = 32'h5EED_1234;
    order_state   = 32'h2F6B_3A91;
    unused_fill   = -1;
    clear_model();
  endfunction

  function void flush();
    for (int lane = 0; lane < 4; lane++) begin
      beats[lane].delete();
      wanted[lane].delete();
    end
    shared_total = 0;
  endfunction

  // Forget every count and flow, as a core reset or MBIST does
  function void clear_model();
    client_count.delete();
    client_stamp.delete();
    client_owner.delete();
    uri_count.delete();
    uri_tag.delete();
    uri_stamp.delete();
    uri_total.delete();
    flow_sequence.delete();
    half_life_client = 20;
    half_life_uri    = 20;
  endfunction

  function int unsigned next_filler();
    filler ^= filler << 13;
    filler ^= filler >> 17;
    filler ^= filler << 5;
    return filler;
  endfunction

  // Bytes of a beat at and above in_bytes, which the design ignores: random words, or the byte
  // unused_fill throughout where it is 0 to 255. The random words are drawn either way.
  function logic [127:0] unused_bytes();
    logic [127:0] data;
    for (int i = 0; i < 4; i++)
      data[32*i +: 32] = next_filler();
    if (unused_fill >= 0)
      data = {16{8'(unused_fill)}};
    return data;
  endfunction

  // Draw the random segment order from a state of its own, which no other traffic moves
  function int unsigned next_order();
    order_state ^= order_state << 13;
    order_state ^= order_state >> 17;
    order_state ^= order_state << 5;
    return order_state;
  endfunction

  // Find a source key whose client set no other own client holds
  function logic [31:0] new_client(input int lane, input string host);
    logic [31:0] host_hash;
    logic [31:0] key;
    logic [31:0] src;
    int          slot;
    host_hash = hash32(host, 1'b1);
    forever begin
      source_serial += 1;
      src = 32'h0A00_0000 ^ (source_serial * 32'h9E37_79B1);
      key = client_key(src, host_hash);
      slot = lane * 256 + int'(client_set(key));
      if (!client_owner.exists(slot)) begin
        client_owner[slot] = {lane[31:0], key};
        return src;
      end
    end
  endfunction

  // Find a URI in a bank (any for -1) whose entry no other own URI holds
  function string new_uri(input int lane, input int bank, input bit lane_bits, input string stem);
    string       text;
    logic [31:0] hash;
    forever begin
      uri_serial += 1;
      text = $sformatf("/%s/%0d/%0d", stem, lane, uri_serial);
      hash = hash32(text, 1'b0);
      if ((bank < 0 || int'(hash[1:0]) == bank) && (!lane_bits || int'(hash[3:2]) == lane)
          && !uri_count.exists(int'(hash[9:0]))) begin
        uri_count[int'(hash[9:0])] = 0;
        uri_tag[int'(hash[9:0])]   = hash[31:10];
        uri_stamp[int'(hash[9:0])] = '0;
        return text;
      end
    end
  endfunction

  // Find a URI of a given length, at least 2, for the lane's own entries like new_uri
  function string uri_of_length(input int lane, input int length);
    string       text;
    logic [31:0] hash;
    int          serial;
    forever begin
      uri_serial += 1;
      serial = uri_serial;
      text = "/";
      for (int i = 1; i < length; i++) begin
        text = {text, string'(8'h61 + 8'(serial % 26))};
        serial = serial / 26;
      end
      hash = hash32(text, 1'b0);
      if (int'(hash[3:2]) == lane && !uri_count.exists(int'(hash[9:0]))) begin
        uri_count[int'(hash[9:0])] = 0;
        uri_tag[int'(hash[9:0])]   = hash[31:10];
        uri_stamp[int'(hash[9:0])] = '0;
        return text;
      end
    end
  endfunction

  // Find a URI with the same entry as another one and a different tag
  function string rival_uri(input string other, input string stem);
    string       text;
    logic [31:0] hash;
    logic [31:0] other_hash;
    other_hash = hash32(other, 1'b0);
    forever begin
      uri_serial += 1;
      text = $sformatf("/%s/%0d", stem, uri_serial);
      hash = hash32(text, 1'b0);
      if (hash[9:0] == other_hash[9:0] && hash[31:10] != other_hash[31:10])
        return text;
    end
  endfunction

  function int client_access(input int lane, input logic [31:0] key, input logic [31:0] now);
    longint index;
    int     count;
    index = {lane[31:0], key};
    count = 0;
    if (client_count.exists(index))
      count = client_count[index] >> decay_shift(now, client_stamp[index], half_life_client);
    count = saturate16(longint'(count) + 1);
    client_count[index] = count;
    client_stamp[index] = now[23:0];
    return count;
  endfunction

  function int uri_access(input logic [31:0] hash, input logic [31:0] now);
    int entry;
    int count;
    entry = int'(hash[9:0]);
    count = 0;
    if (uri_count.exists(entry) && uri_tag[entry] == hash[31:10])
      count = uri_count[entry] >> decay_shift(now, uri_stamp[entry], half_life_uri);
    count = saturate16(longint'(count) + 1);
    uri_count[entry] = count;
    uri_tag[entry]   = hash[31:10];
    uri_stamp[entry] = now[23:0];
    return count;
  endfunction

  // Scrub every entry at one time, as a pass does at the H in force
  function void scrub(input logic [31:0] now);
    foreach (client_count[index]) begin
      client_count[index] = client_count[index] >> decay_shift(now, client_stamp[index], half_life_client);
      client_stamp[index] = now[23:0];
    end
    foreach (uri_count[entry]) begin
      uri_count[entry] = uri_count[entry] >> decay_shift(now, uri_stamp[entry], half_life_uri);
      uri_stamp[entry] = now[23:0];
    end
  endfunction

  // Find a URI of fixed length in a bank whose entry no other own URI holds
  function string fixed_uri(input int bank, input string stem);
    string       text;
    logic [31:0] hash;
    forever begin
      uri_serial += 1;
      text = $sformatf("/%s/%06d", stem, uri_serial);
      hash = hash32(text, 1'b0);
      if (int'(hash[1:0]) == bank && !uri_count.exists(int'(hash[9:0]))) begin
        uri_count[int'(hash[9:0])] = 0;
        uri_tag[int'(hash[9:0])]   = hash[31:10];
        uri_stamp[int'(hash[9:0])] = '0;
        return text;
      end
    end
  endfunction

  // Find a URI for one bank and index, and take over its entry
  function string uri_at(input int bank, input logic [7:0] index, input string stem);
    string       text;
    logic [31:0] hash;
    forever begin
      uri_serial += 1;
      text = $sformatf("/%s/%0d", stem, uri_serial);
      hash = hash32(text, 1'b0);
      if (int'(hash[1:0]) == bank && hash[9:2] == index) begin
        uri_count[int'(hash[9:0])] = 0;
        uri_tag[int'(hash[9:0])]   = hash[31:10];
        uri_stamp[int'(hash[9:0])] = '0;
        return text;
      end
    end
  endfunction

  function request_t plain_request(input int lane, input int flow, input logic [31:0] src,
                                   input string uri, input string host, input string agent);
    request_t request;
    request.lane         = lane;
    request.flow         = flow;
    request.src          = src;
    request.uri          = uri;
    request.host         = host;
    request.agent        = agent;
    request.extra        = "";
    request.body         = "";
    request.reopen       = 1'b0;
    request.segment_size = 64;
    request.later_segment_size = 0;
    request.beat_size    = 16;
    request.gap          = 0;
    request.kind         = CHECK_EXACT;
    request.now          = '0;
    request.end_earliest = 0;
    request.end_latest   = 0;
    return request;
  endfunction

  // Queue one request's beats and its expected verdict
  function void queue_request(input request_t request);
    string       text;
    beat_t       beat;
    expected_t   want;
    logic [31:0] host_hash;
    logic [31:0] uri_hash;
    int          slot;
    int          sequence_number;
    int          segment_left;
    int          position;
    int          take;
    int          header_length;
    bit          first_beat;

    // Spell CR in octal, because the standard string escapes have no \r. An empty Host or
    // User-Agent is left out, which the parser hashes as the same empty string.
    text = {"GET ", request.uri, " HTTP/1.1\015\n"};
    if (request.host != "")
      text = {text, "Host: ", request.host, "\015\n"};
    if (request.agent != "")
      text = {text, "User-Agent: ", request.agent, "\015\n"};
    text = {text, request.extra, "\015\n"};
    header_length = text.len();
    text = {text, request.body};
    slot = request.lane * 512 + request.flow;
    if (request.reopen)
      flow_sequence.delete(slot);
    first_beat = !flow_sequence.exists(slot);
    sequence_number = first_beat ? 0 : flow_sequence[slot];
    flow_sequence[slot] = (sequence_number + 1) % 32;

    // Compute the expected rates
    host_hash = hash32(request.host, 1'b1);
    uri_hash  = hash32(request.uri, 1'b0);
    want.kind        = request.kind;
    want.rates_known = 1'b1;
    want.client_rate = client_access(request.lane, client_key(request.src, host_hash), request.now);
    if (!uri_total.exists(request.uri))
      uri_total[request.uri] = 0;
    uri_total[request.uri] += 1;
    if (request.kind == CHECK_EXACT)
      want.uri_rate = uri_access(uri_hash, request.now);
    else
      want.uri_rate = 0;
    want.low          = 1;
    want.high         = uri_total[request.uri];
    want.end_earliest = request.end_earliest;
    want.end_latest   = request.end_latest;
    want.verdict      = make_verdict(9'(request.flow), sequence_number, 2'd0, 0, hash16(request.agent));
    wanted[request.lane].push_back(want);
    if (request.kind == CHECK_SHARED)
      shared_total += 1;

    // Split into segments and beats
    position = 0;
    segment_left = 0;
    while (position < text.len()) begin
      beat.idle  = (position > 0 && segment_left == 0) ? request.gap : 0;
      beat.phase = 0;
      beat.sos   = (segment_left == 0);
      if (beat.sos)
        segment_left = (position > 0 && request.later_segment_size > 0) ? request.later_segment_size
                                                                        : request.segment_size;
      take = request.beat_size;
      if (take > segment_left)
        take = segment_left;
      if (take > text.len() - position)
        take = text.len() - position;
      beat.bytes  = take;
      beat.is_new = beat.sos && first_beat && mark_new;
      first_beat  = 1'b0;
      beat.flow   = 9'(request.flow);
      beat.src    = request.src;
      beat.data = unused_bytes();
      for (int i = 0; i < take; i++)
        beat.data[8*i +: 8] = text[position + i];
      position     += take;
      segment_left -= take;
      beat.eos = (segment_left == 0) || (position == text.len());
      if (position == text.len())
        segment_left = 0;
      beat.ends = (position >= header_length && position - take < header_length) ? 1 : 0;
      beats[request.lane].push_back(beat);
    end
  endfunction

  // Queue own traffic with three clients and six URIs a lane, five flows in turn
  function void queue_mixed(input int requests, input int segment_size, input int gap);
    string       hosts [3];
    string       agents [3];
    logic [31:0] sources [4][3];
    string       uris [4][6];
    request_t    request;
    hosts  = '{"alpha.example", "Beta.Example", "gamma.test"};
    agents = '{"curl/8.5", "Mozilla/5.0 (X11; Linux x86_64)", "probe"};
    for (int lane = 0; lane < 4; lane++) begin
      for (int client = 0; client < 3; client++)
        sources[lane][client] = new_client(lane, hosts[client]);
      for (int i = 0; i < 6; i++)
        uris[lane][i] = new_uri(lane, -1, 1'b1, "own");
    end
    for (int lane = 0; lane < 4; lane++)
      for (int i = 0; i < requests; i++) begin
        request = plain_request(lane, 16 * lane + 3 * (i % 5) + 1, sources[lane][i % 3], uris[lane][(i * 7) % 6],
                                hosts[i % 3], agents[(i + lane) % 3]);
        request.segment_size = segment_size;
        request.beat_size    = 9 + (i % 8);
        request.gap          = gap;
        queue_request(request);
      end
  endfunction

  // Queue one request on each of several flows of a lane and send their segments in turn, so
  // that every segment start evicts another flow
  function void queue_interleaved(input request_t requests [$]);
    int lane;
    int first_beat;
    int first_want;
    lane       = requests[0].lane;
    first_beat = beats[lane].size();
    first_want = wanted[lane].size();
    foreach (requests[r])
      queue_request(requests[r]);
    interleave_segments(lane, first_beat, first_want);
  endfunction

  // Queue requests of one flow and one source as one byte stream, and cut it into segments that
  // end a given number of bytes before each end of headers, so that every end of headers opens a
  // segment. Without cut_last the last request keeps its end of headers in its own segment.
  function void queue_offset_stream(input request_t requests [$], input int offset, input bit cut_last = 1'b1);
    beat_t       held [$];
    beat_t       beat;
    beat_t       opening;
    logic [7:0]  stream [$];
    bit          ends_here [$];
    bit          starts_here [$];
    int          lane;
    int          first;
    int          position;
    int          take;
    lane = requests[0].lane;
    first = beats[lane].size();
    foreach (requests[r])
      queue_request(requests[r]);
    while (beats[lane].size() > first)
      held.push_front(beats[lane].pop_back());
    opening = held[0];

    // Gather the bytes and mark the cuts
    foreach (held[b])
      for (int i = 0; i < held[b].bytes; i++) begin
        stream.push_back(held[b].data[8*i +: 8]);
        ends_here.push_back(held[b].ends > 0 && i == held[b].bytes - 1);
      end
    for (int p = 0; p <= stream.size(); p++)
      starts_here.push_back(1'b0);
    foreach (ends_here[p])
      if (ends_here[p] && p + 1 - offset > 0 && (cut_last || p + 1 < ends_here.size()))
        starts_here[p + 1 - offset] = 1'b1;

    // Cut beats of up to 16 bytes inside the segments
    position = 0;
    while (position < stream.size()) begin
      beat        = opening;
      beat.idle   = 0;
      beat.sos    = (position == 0) || starts_here[position];
      beat.is_new = (position == 0) && opening.is_new;
      beat.ends   = 0;
      take = 0;
      while (take < 16 && position + take < stream.size() && (take == 0 || !starts_here[position + take]))
        take += 1;
      beat.data = unused_bytes();
      for (int i = 0; i < take; i++) begin
        beat.data[8*i +: 8] = stream[position + i];
        if (ends_here[position + i])
          beat.ends += 1;
      end
      beat.bytes = take;
      position  += take;
      beat.eos   = (position == stream.size()) || starts_here[position];
      beats[lane].push_back(beat);
    end
  endfunction

  // Queue requests of one flow and one source as one byte stream, and cut it into segments of a
  // fixed size, each in beats of up to 16 bytes
  function void queue_cut_stream(input request_t requests [$], input int segment_size);
    beat_t       held [$];
    beat_t       beat;
    beat_t       opening;
    logic [7:0]  stream [$];
    bit          ends_here [$];
    int          lane;
    int          first;
    int          position;
    int          take;
    lane = requests[0].lane;
    first = beats[lane].size();
    foreach (requests[r])
      queue_request(requests[r]);
    while (beats[lane].size() > first)
      held.push_front(beats[lane].pop_back());
    opening = held[0];

    // Gather the bytes and the ends of headers
    foreach (held[b])
      for (int i = 0; i < held[b].bytes; i++) begin
        stream.push_back(held[b].data[8*i +: 8]);
        ends_here.push_back(held[b].ends > 0 && i == held[b].bytes - 1);
      end

    // Cut beats of up to 16 bytes inside the segments
    position = 0;
    while (position < stream.size()) begin
      beat        = opening;
      beat.idle   = 0;
      beat.sos    = position % segment_size == 0;
      beat.is_new = position == 0 && opening.is_new;
      beat.ends   = 0;
      take = segment_size - position % segment_size;
      if (take > 16)
        take = 16;
      if (take > stream.size() - position)
        take = stream.size() - position;
      beat.data = unused_bytes();
      for (int i = 0; i < take; i++) begin
        beat.data[8*i +: 8] = stream[position + i];
        if (ends_here[position + i])
          beat.ends += 1;
      end
      beat.bytes = take;
      position  += take;
      beat.eos   = position == stream.size() || position % segment_size == 0;
      beats[lane].push_back(beat);
    end
  endfunction

  // Send the segments queued on a lane since the given beat and verdict, one segment of each flow
  // in turn or of a flow drawn at random, and order the verdicts by the segments that hold their
  // ends of headers
  function void interleave_segments(input int lane, input int first_beat, input int first_want,
                                    input bit random_order = 1'b0);
    beat_t     held [int][$];
    expected_t waiting [int][$];
    int        order [$];
    beat_t     beat;
    int        flow;
    int        left;
    while (beats[lane].size() > first_beat) begin
      beat = beats[lane].pop_back();
      flow = int'(beat.flow);
      if (!held.exists(flow))
        order.push_front(flow);
      held[flow].push_front(beat);
    end
    while (wanted[lane].size() > first_want) begin
      flow = int'(wanted[lane][wanted[lane].size() - 1].verdict[47:39]);
      waiting[flow].push_front(wanted[lane].pop_back());
    end

    // Take one segment of each flow in turn, or of a flow drawn from those with segments left
    left = order.size();
    while (left > 0) begin
      left = 0;
      foreach (order[i]) begin
        flow = order[i];
        if (random_order)
          flow = order[next_order() % order.size()];
        if (held[flow].size() == 0)
          continue;
        do begin
          beat = held[flow].pop_front();
          beats[lane].push_back(beat);
          for (int e = 0; e < beat.ends; e++)
            wanted[lane].push_back(waiting[flow].pop_front());
        end while (!beat.eos);
      end
      foreach (order[i])
        left += held[order[i]].size() > 0;
    end
  endfunction

  // Read one vector file into a queue of lines
  function string read_lines(input string path, inout logic [255:0] lines [$]);
    int           handle;
    string        text;
    logic [255:0] value;
    handle = $fopen(path, "r");
    if (handle == 0)
      return {"cannot read ", path};
    while ($fgets(text, handle) > 0) begin
      if (text.len() < 2 || text.substr(0, 1) == "//")
        continue;
      if ($sscanf(text, "%h", value) == 1)
        lines.push_back(value);
    end
    $fclose(handle);
    return "";
  endfunction

  // Load a vector-driven run and return its fault, or an empty string
  function string load_case(input string name);
    string        folder;
    string        fault;
    logic [255:0] lines [$];
    beat_t        beat;
    expected_t    want;
    int           shared;

    folder = {"tests/cases/", name, "/"};
    fault = read_lines({folder, "counts.hex"}, lines);
    if (fault != "")
      return fault;
    for (int i = 0; i < 16; i++)
      counts[i] = (i < lines.size()) ? int'(lines[i][31:0]) : 0;
    if (counts[0] != 1)
      return $sformatf("vector format %0d in %s", counts[0], folder);
    longest = counts[10];

    lines.delete();
    fault = read_lines({folder, "config.hex"}, lines);
    if (fault != "")
      return fault;
    writes.delete();
    foreach (lines[i]) begin
      if (lines[i][47:44] == 4'hF)
        break;
      writes.push_back('{lines[i][39:32], lines[i][31:0]});
    end

    shared = 0;
    for (int lane = 0; lane < 4; lane++) begin
      lines.delete();
      fault = read_lines($sformatf("%slane%0d.beats.hex", folder, lane), lines);
      if (fault != "")
        return fault;
      foreach (lines[i]) begin
        if (lines[i][239])
          break;
        beat = unpack_beat(lines[i]);
        beats[lane].push_back(beat);
      end
      if (beats[lane].size() != counts[1 + lane])
        return $sformatf("%s lane %0d has %0d beats, counts say %0d", name, lane, beats[lane].size(), counts[1 + lane]);

      lines.delete();
      fault = read_lines($sformatf("%slane%0d.verdicts.hex", folder, lane), lines);
      if (fault != "")
        return fault;
      foreach (lines[i]) begin
        if (lines[i][63:60] == 4'hF)
          break;
        want.kind         = (lines[i][63:60] == 4'h1) ? CHECK_SHARED : CHECK_EXACT;
        want.verdict      = lines[i][47:0];
        want.rates_known  = 1'b0;
        want.client_rate  = 0;
        want.uri_rate     = 0;
        want.low          = 0;
        want.high         = 0;
        want.end_earliest = 0;
        want.end_latest   = 0;
        wanted[lane].push_back(want);
        if (want.kind == CHECK_SHARED)
          shared += 1;
      end
      if (wanted[lane].size() != counts[5 + lane])
        return $sformatf("%s lane %0d has %0d verdicts, counts say %0d", name, lane, wanted[lane].size(), counts[5 + lane]);
    end
    if (shared != counts[11])
      return $sformatf("%s has %0d shared verdicts, counts say %0d", name, shared, counts[11]);
    shared_total += shared;
    return "";
  endfunction

endclass
