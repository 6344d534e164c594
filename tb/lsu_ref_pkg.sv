// Wigtown-LSU reference model

package lsu_ref_pkg;

  typedef struct packed {
    logic [47:0] base;
    logic [31:0] mip_offset;
    logic [15:0] width;
    logic [15:0] height;
    logic [15:0] layers;
    logic [23:0] pitch;
    logic [31:0] array_stride;
    logic [2:0]  format;
    logic [1:0]  swizzle;
  } descriptor_t;

  typedef struct packed {
    logic         store;
    logic [40:0]  line;
    logic [15:0]  lane_mask;
    logic [111:0] offset;
    logic [1:0]   size;
    logic [7:0]   beat;
    logic         beat_last;
  } request_t;

  typedef struct packed {
    logic          store;
    logic          last;
    logic [19:0]   handle;
    logic [15:0]   lane_mask;
    logic [767:0]  coord;
    logic [2047:0] data;
  } beat_t;

  // Descriptor word layout
  function automatic descriptor_t decode_descriptor(logic [255:0] word);
    descriptor_t d;
    d.base         = word[47:0];
    d.mip_offset   = word[79:48];
    d.width        = word[95:80];
    d.height       = word[111:96];
    d.layers       = word[127:112];
    d.pitch        = word[151:128];
    d.array_stride = word[183:152];
    d.format       = word[186:184];
    d.swizzle      = word[193:192];
    return d;
  endfunction

  // Reserved bits carry a pattern so that a decoder that reads them shows up
  function automatic logic [255:0] encode_descriptor(descriptor_t d, logic [63:0] reserved);
    logic [255:0] word;
    word = '0;
    word[47:0]    = d.base;
    word[79:48]   = d.mip_offset;
    word[95:80]   = d.width;
    word[111:96]  = d.height;
    word[127:112] = d.layers;
    word[151:128] = d.pitch;
    word[183:152] = d.array_stride;
    word[186:184] = d.format;
    word[191:187] = reserved[4:0];
    word[193:192] = d.swizzle;
    word[255:194] = {reserved[63:5], reserved[2:0]};
    return word;
  endfunction

  function automatic logic [1:0] texel_size(logic [2:0] format);
    case (format)
      3'd0: return 2'd0;
      3'd1: return 2'd1;
      3'd2: return 2'd2;
      3'd3: return 2'd1;
      3'd4: return 2'd2;
      3'd5: return 2'd3;
      3'd6: return 2'd2;
      default: return 2'd3;
    endcase
  endfunction

  // Pack a lane's components {c3, c2, c1, c0} into its texel
  function automatic logic [63:0] pack_texel(logic [2:0] format, logic [127:0] components);
    logic [31:0] c0, c1, c2, c3;
    c0 = components[31:0];
    c1 = components[63:32];
    c2 = components[95:64];
    c3 = components[127:96];
    case (format)
      3'd0: return {56'd0, c0[7:0]};
      3'd1: return {48'd0, c1[7:0], c0[7:0]};
      3'd2: return {32'd0, c3[7:0], c2[7:0], c1[7:0], c0[7:0]};
      3'd3: return {48'd0, c0[15:0]};
      3'd4: return {32'd0, c1[15:0], c0[15:0]};
      3'd5: return {c3[15:0], c2[15:0], c1[15:0], c0[15:0]};
      3'd6: return {32'd0, c0};
      default: return {c1, c0};
    endcase
  endfunction

  // Byte offset of a texel within its mip level, before the 48-bit wrap
  function automatic longint unsigned texel_offset(descriptor_t d, logic [15:0] x, logic [15:0] y,
                                                   logic [15:0] layer);
    longint unsigned size;
    longint unsigned layer_term;
    longint unsigned row_term;
    longint unsigned column_term;
    longint unsigned inner;
    size = longint'(texel_size(d.format));
    layer_term = longint'(layer) * longint'(d.array_stride);
    case (d.swizzle)
      2'd1: begin
        row_term = (longint'(y) >> 3) * (longint'(d.pitch) << 3);
        column_term = (longint'(x) >> 3) << (6 + size);
        inner = longint'({y[2:0], x[2:0]}) << size;
        return layer_term + row_term + column_term + inner;
      end
      2'd2: begin
        row_term = (longint'(y) >> 3) * (longint'(d.pitch) << 3);
        column_term = (longint'(x) >> 3) << (6 + size);
        inner = longint'({y[2], x[2], y[1], x[1], y[0], x[0]}) << size;
        return layer_term + row_term + column_term + inner;
      end
      default: begin
        row_term = longint'(y) * longint'(d.pitch);
        return layer_term + row_term + (longint'(x) << size);
      end
    endcase
  endfunction

  // Bounds, clamp and address of one lane; returns 0 for a dropped lane
  function automatic logic lane_address(descriptor_t d, logic clamp, logic [47:0] coord,
                                        output logic [47:0] address);
    logic [15:0] x, y, layer;
    longint unsigned sum;
    logic [47:0] wrapped;
    int size;
    x = coord[15:0];
    y = coord[31:16];
    layer = coord[47:32];
    address = '0;
    if (d.width == 0 || d.height == 0 || d.layers == 0)
      return 1'b0;
    if (x >= d.width || y >= d.height || layer >= d.layers) begin
      if (!clamp)
        return 1'b0;
      if (x >= d.width)
        x = d.width - 16'd1;
      if (y >= d.height)
        y = d.height - 16'd1;
      if (layer >= d.layers)
        layer = d.layers - 16'd1;
    end
    sum = longint'(d.base) + longint'(d.mip_offset) + texel_offset(d, x, y, layer);
    wrapped = sum[47:0];
    size = int'(texel_size(d.format));
    for (int b = 0; b < size; b++)
      wrapped[b] = 1'b0;
    address = wrapped;
    return 1'b1;
  endfunction

  // Contents of an L1 line before any store reaches it
  function automatic logic [31:0] mix32(logic [63:0] value);
    logic [63:0] h;
    h = value ^ 64'h9E37_79B9_7F4A_7C15;
    h = (h ^ (h >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    h = (h ^ (h >> 27)) * 64'h94D0_49BB_1331_11EB;
    h = h ^ (h >> 31);
    return h[31:0];
  endfunction

  function automatic logic [1023:0] initial_line(logic [40:0] line);
    logic [1023:0] data;
    for (int w = 0; w < 32; w++)
      data[32*w +: 32] = mix32({18'd0, line, w[4:0]});
    return data;
  endfunction

  // Expected requests and lookup of one accepted beat
  class beat_expect;
    int unsigned  order;
    logic [7:0]   number;
    logic         store;
    logic [19:0]  handle;
    int unsigned  accept_edge;
    request_t     requests[$];
    request_t     alternate[$];
    logic [63:0]  lane_bytes[16];
    logic [63:0]  alternate_bytes[16];
    int           choice;
    int unsigned  next_request;
    logic [40:0]  lines[$];
    int unsigned  next_line;
    logic         absent_seen;
    logic         absent_at_accept;
    logic         fill_after_accept;
    logic         miss_requested;
    logic         first_request_seen;

    function new();
      choice = -1;
      next_request = 0;
      next_line = 0;
      absent_seen = 1'b0;
      absent_at_accept = 1'b0;
      fill_after_accept = 1'b0;
      miss_requested = 1'b0;
      first_request_seen = 1'b0;
      for (int lane = 0; lane < 16; lane++) begin
        lane_bytes[lane] = '0;
        alternate_bytes[lane] = '0;
      end
    endfunction
  endclass

  // Expected image, beat numbering and request lists
  class lsu_reference;
    logic [1023:0] image[logic [40:0]];
    logic [7:0]    history[logic [63:0]];
    int unsigned   written[logic [47:0]];
    int unsigned   applied[logic [47:0]];
    int unsigned   beat_count;

    function new();
      beat_count = 0;
    endfunction

    function logic [1023:0] line_image(logic [40:0] line);
      if (image.exists(line))
        return image[line];
      return initial_line(line);
    endfunction

    function logic [7:0] image_byte(logic [47:0] address);
      logic [1023:0] data;
      data = line_image(address[47:7]);
      return data[8*address[6:0] +: 8];
    endfunction

    function logic [63:0] image_texel(logic [47:0] address, logic [1:0] size);
      logic [63:0] value;
      value = '0;
      for (int b = 0; b < (1 << size); b++)
        value[8*b +: 8] = image_byte(address + 48'(b));
      return value;
    endfunction

    // Restart numbering and forget every store that had not reached the L1
    function void core_reset();
      logic [47:0] address;
      beat_count = 0;
      if (written.first(address))
        do
          applied[address] = written[address];
        while (written.next(address));
      image.delete();
    endfunction

    function void set_line(logic [40:0] line, logic [1023:0] data);
      image[line] = data;
    endfunction

    function logic [7:0] next_number();
      logic [7:0] number;
      number = beat_count[7:0];
      beat_count++;
      return number;
    endfunction

    // Line requests of a load beat in leader order
    function void load_requests(beat_t beat, descriptor_t d, logic clamp, beat_expect expect_entry,
                                logic alternate);
      logic [47:0] address[16];
      logic        keep[16];
      logic        pending[16];
      logic [1:0]  size;
      request_t    request;
      request_t    requests[$];
      logic [7:0]  number;
      number = expect_entry.number;
      size = texel_size(d.format);
      for (int lane = 0; lane < 16; lane++) begin
        keep[lane] = beat.lane_mask[lane] && lane_address(d, clamp, beat.coord[48*lane +: 48], address[lane]);
        pending[lane] = keep[lane];
        if (alternate)
          expect_entry.alternate_bytes[lane] = keep[lane] ? image_texel(address[lane], size) : 64'd0;
        else
          expect_entry.lane_bytes[lane] = keep[lane] ? image_texel(address[lane], size) : 64'd0;
      end
      for (int leader = 0; leader < 16; leader++) begin
        if (pending[leader]) begin
          request = '0;
          request.line = address[leader][47:7];
          request.size = size;
          request.beat = number;
          for (int lane = leader; lane < 16; lane++) begin
            if (pending[lane] && address[lane][47:7] == request.line) begin
              request.lane_mask[lane] = 1'b1;
              request.offset[7*lane +: 7] = address[lane][6:0];
              pending[lane] = 1'b0;
            end
          end
          requests.push_back(request);
        end
      end
      if (requests.size() == 0) begin
        request = '0;
        request.size = size;
        request.beat = number;
        requests.push_back(request);
      end
      requests[requests.size() - 1].beat_last = 1'b1;
      if (alternate)
        expect_entry.alternate = requests;
      else
        expect_entry.requests = requests;
    endfunction

    // Lines of a store beat in leader order; merges its bytes into the image
    function void store_beat(beat_t beat, descriptor_t d, logic clamp, beat_expect expect_entry);
      logic [47:0] address;
      logic [63:0] texel;
      logic [1:0]  size;
      logic [7:0]  merged[logic [47:0]];
      logic [47:0] byte_address;
      logic [40:0] line;
      logic [1023:0] data;
      logic        seen;
      logic [40:0] lines[$];
      size = texel_size(d.format);
      for (int lane = 0; lane < 16; lane++) begin
        if (beat.lane_mask[lane] && lane_address(d, clamp, beat.coord[48*lane +: 48], address)) begin
          texel = pack_texel(d.format, beat.data[128*lane +: 128]);
          for (int b = 0; b < (1 << size); b++)
            merged[address + 48'(b)] = texel[8*b +: 8];
          seen = 1'b0;
          foreach (lines[i])
            if (lines[i] == address[47:7])
              seen = 1'b1;
          if (!seen)
            lines.push_back(address[47:7]);
        end
      end
      if (merged.first(byte_address))
        do begin
          line = byte_address[47:7];
          data = line_image(line);
          data[8*byte_address[6:0] +: 8] = merged[byte_address];
          image[line] = data;
          if (!written.exists(byte_address)) begin
            written[byte_address] = 0;
            applied[byte_address] = 0;
          end
          history[{byte_address, written[byte_address][15:0]}] = merged[byte_address];
          written[byte_address]++;
        end while (merged.next(byte_address));
      expect_entry.lines = lines;
    endfunction

    // A byte that reaches the L1 must be a store's value not older than what the L1 holds
    function logic accept_l1_byte(logic [47:0] address, logic [7:0] value);
      if (!written.exists(address))
        return 1'b0;
      for (int unsigned index = applied[address]; index < written[address]; index++) begin
        if (history[{address, index[15:0]}] == value) begin
          applied[address] = index + 1;
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction
  endclass

endpackage
