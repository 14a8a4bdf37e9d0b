// Segmenter reference model

package seg_ref;

  localparam bit [63:0] EMPTY_DESCRIPTOR = 64'h8000_0000_0000_0000;
  localparam int MAX_DESCRIPTORS = 64;

  // Table-driven CRC-32 of zlib, built on first use
  bit [31:0] crc_table [256];
  bit crc_table_built = 0;

  function automatic void build_crc_table();
    bit [31:0] c;
    for (int n = 0; n < 256; n++) begin
      c = n;
      for (int k = 0; k < 8; k++)
        c = c[0] ? (32'hEDB8_8320 ^ (c >> 1)) : (c >> 1);
      crc_table[n] = c;
    end
    crc_table_built = 1;
  endfunction

  function automatic bit [31:0] crc32_bytes(bit [7:0] data[$]);
    bit [31:0] c;
    if (!crc_table_built)
      build_crc_table();
    c = 32'hFFFF_FFFF;
    foreach (data[i])
      c = crc_table[(c[7:0] ^ data[i])] ^ (c >> 8);
    return ~c;
  endfunction

  function automatic bit [31:0] crc32_cell(bit [511:0] payload);
    bit [7:0] data[$];
    for (int k = 0; k < 64; k++)
      data.push_back(payload[8*k +: 8]);
    return crc32_bytes(data);
  endfunction

  // CRC-16 with polynomial 0x1021, preset 0xFFFF, no final inversion
  function automatic bit [15:0] crc16_bytes(bit [7:0] data[$]);
    bit [15:0] c;
    c = 16'hFFFF;
    foreach (data[i]) begin
      c ^= {data[i], 8'h00};
      for (int k = 0; k < 8; k++)
        c = c[15] ? ((c << 1) ^ 16'h1021) : (c << 1);
    end
    return c;
  endfunction

  function automatic bit [15:0] header_crc(bit [47:0] h48);
    bit [7:0] data[$];
    for (int k = 5; k >= 0; k--)
      data.push_back(h48[8*k +: 8]);
    return crc16_bytes(data);
  endfunction

  // Check both CRCs against their published check values
  function automatic bit crc_self_test();
    bit [7:0] text[$];
    string digits = "123456789";
    for (int i = 0; i < digits.len(); i++)
      text.push_back(digits[i]);
    return crc32_bytes(text) == 32'hCBF4_3926 && crc16_bytes(text) == 16'h29B1;
  endfunction

  class seg_packet;
    int id;
    int length;
    bit [31:0] tag;
    bit [7:0] data[];
    int cells;

    // Copy lists: version 0 only, or 0 and 1 while a list write is pending
    int dests[2][$];
    bit ambiguous;
    int resolved;
    int list_event;
    bit seen;

    function new(int id, bit [31:0] tag, int length);
      this.id = id;
      this.tag = tag;
      this.length = length;
      this.cells = (length + 63) / 64;
      data = new[length];
      foreach (data[i])
        data[i] = 8'($urandom);
      ambiguous = 0;
      resolved = -1;
      list_event = -1;
      seen = 0;
    endfunction

    function bit [511:0] cell_data(int index);
      bit [511:0] value;
      value = '0;
      for (int k = 0; k < 64; k++)
        if (64 * index + k < length)
          value[8*k +: 8] = data[64 * index + k];
      return value;
    endfunction

    function int cell_bytes(int index);
      return (index == cells - 1) ? length - 64 * (cells - 1) : 64;
    endfunction
  endclass

  // One expected copy on one destination
  class seg_copy;
    seg_packet packet;
    int version;

    function new(seg_packet packet, int version);
      this.packet = packet;
      this.version = version;
    endfunction
  endclass

  class seg_model;

    // Configuration mirror
    bit [127:0] template_entry [256];
    bit [127:0] template_next [256];
    bit template_pending [256];
    bit [31:0] sequence_next [256];
    bit [31:0] sequence_written [256];
    bit sequence_pending [256];
    bit [63:0] list_a [256];
    bit [63:0] list_b [256];
    bit [63:0] old_list_a [256];
    bit [63:0] old_list_b [256];
    bit list_pending;
    int list_event;
    int event_last_old [int];
    int event_first_new [int];
    bit enable [256];

    // Expected copies per destination
    seg_copy queue [256][$];
    seg_copy active [256];
    int active_cell [256];
    seg_packet packets [$];
    int next_id;

    // Expected counters
    int rx_packets;
    int rx_drops;
    int runt_beats;
    int zero_copy;
    int disabled_copies;
    int tx_cells;
    int list_errors;

    // Changes seen while a table write was pending
    int took_old_list;
    int took_new_list;
    int template_switches;
    int sequence_switches;

    // Cells seen per destination, for progress
    int cells_seen [256];
    int errors;
    string first_error;
    int verbose;

    function new();
      next_id = 0;
      errors = 0;
      first_error = "";
      verbose = 0;
      list_event = 0;
      took_old_list = 0;
      took_new_list = 0;
      template_switches = 0;
      sequence_switches = 0;
      foreach (template_entry[d]) begin
        template_entry[d] = '0;
        template_next[d] = '0;
      end
      core_reset();
    endfunction

    function void error(string text);
      errors++;
      if (first_error == "")
        first_error = text;
      if (errors <= 20)
        $display("ERROR: %s", text);
    endfunction

    // Return every core-domain item to its reset value; templates survive
    function void core_reset();
      for (int d = 0; d < 256; d++) begin
        template_pending[d] = 0;
        sequence_next[d] = 0;
        sequence_pending[d] = 0;
        list_a[d] = EMPTY_DESCRIPTOR;
        list_b[d] = EMPTY_DESCRIPTOR;
        enable[d] = 0;
        queue[d].delete();
        active[d] = null;
        active_cell[d] = 0;
        cells_seen[d] = 0;
      end
      list_pending = 0;
      packets.delete();
      rx_packets = 0;
      rx_drops = 0;
      runt_beats = 0;
      zero_copy = 0;
      disabled_copies = 0;
      tx_cells = 0;
      list_errors = 0;
    endfunction

    function seg_packet new_packet(bit [31:0] tag, int length);
      seg_packet packet;
      packet = new(next_id, tag, length);
      next_id++;
      return packet;
    endfunction

    // Walk a copy list the way the expansion does
    function void walk_list(bit [7:0] group, bit use_old, output int dests[$], output bit list_error);
      bit [63:0] descriptor;
      bit [8:0] link;
      dests.delete();
      list_error = 0;
      link = {1'b0, group};
      for (int n = 0; n <= MAX_DESCRIPTORS; n++) begin
        if (n == MAX_DESCRIPTORS) begin
          list_error = 1;
          break;
        end
        if (use_old)
          descriptor = link[8] ? old_list_b[link[7:0]] : old_list_a[link[7:0]];
        else
          descriptor = link[8] ? list_b[link[7:0]] : list_a[link[7:0]];
        for (int j = 0; j < 6; j++)
          if (descriptor[9*j+8])
            dests.push_back(int'(descriptor[9*j +: 8]));
        if (descriptor[63])
          break;
        link = descriptor[62:54];
      end
    endfunction

    function void expand(seg_packet packet, bit use_old, output int dests[$], output bit list_error);
      if (packet.tag[31])
        walk_list(packet.tag[7:0], use_old, dests, list_error);
      else begin
        dests.delete();
        dests.push_back(int'(packet.tag[7:0]));
        list_error = 0;
      end
    endfunction

    // Insert a copy into a destination queue in packet order
    function void enqueue(int d, seg_copy entry);
      int position;
      position = queue[d].size();
      while (position > 0 && queue[d][position - 1].packet.id > entry.packet.id)
        position--;
      queue[d].insert(position, entry);
    endfunction

    // A packet's eop beat was taken
    function void packet_arrived(seg_packet packet);
      int all_dests [$];
      int old_dests [$];
      int enabled [$];
      bit list_error;
      bit old_error;
      rx_packets++;
      expand(packet, 0, all_dests, list_error);
      if (list_error)
        list_errors++;
      foreach (all_dests[i])
        if (enable[all_dests[i]])
          enabled.push_back(all_dests[i]);
        else
          disabled_copies++;
      if (enabled.size() == 0) begin
        zero_copy++;
        return;
      end
      packet.dests[0] = enabled;
      if (list_pending && packet.tag[31]) begin
        expand(packet, 1, old_dests, old_error);
        enabled.delete();
        foreach (old_dests[i])
          if (enable[old_dests[i]])
            enabled.push_back(old_dests[i]);
        if (!same_list(enabled, packet.dests[0])) begin
          packet.dests[1] = packet.dests[0];
          packet.dests[0] = enabled;
          packet.ambiguous = 1;
          packet.list_event = list_event;
        end
      end
      packets.push_back(packet);
      add_copies(packet);
    endfunction

    function bit in_list(int dests[$], int d);
      foreach (dests[i])
        if (dests[i] == d)
          return 1;
      return 0;
    endfunction

    function void add_copies(seg_packet packet);
      seg_copy entry;
      if (!packet.ambiguous) begin
        foreach (packet.dests[0][i]) begin
          entry = new(packet, -1);
          enqueue(packet.dests[0][i], entry);
        end
        return;
      end
      foreach (packet.dests[0][i]) begin
        entry = new(packet, in_list(packet.dests[1], packet.dests[0][i]) ? -1 : 0);
        enqueue(packet.dests[0][i], entry);
      end
      foreach (packet.dests[1][i])
        if (!in_list(packet.dests[0], packet.dests[1][i])) begin
          entry = new(packet, 1);
          enqueue(packet.dests[1][i], entry);
        end
    endfunction

    // Copy-list writes: packets not yet seen may take the old or the new list
    function void list_write_begin(int table_number, int index, bit [63:0] value);
      int old_dests [$];
      int new_dests [$];
      bit flag;
      if (list_pending)
        error("bench: overlapping copy-list writes");
      foreach (packets[i])
        if (packets[i].ambiguous && packets[i].resolved < 0)
          error($sformatf("bench: packet %0d still ambiguous at the next list write", packets[i].id));
      old_list_a = list_a;
      old_list_b = list_b;
      if (table_number == 0)
        list_a[index] = value;
      else
        list_b[index] = value;
      list_pending = 1;
      list_event++;
      foreach (packets[i]) begin
        if (packets[i].seen || !packets[i].tag[31])
          continue;
        expand(packets[i], 0, old_dests, flag);
        new_dests.delete();
        foreach (old_dests[k])
          if (enable[old_dests[k]])
            new_dests.push_back(old_dests[k]);
        if (new_dests.size() == 0 || same_list(new_dests, packets[i].dests[0]))
          continue;
        remove_copies(packets[i]);
        packets[i].dests[1] = new_dests;
        packets[i].ambiguous = 1;
        packets[i].resolved = -1;
        packets[i].list_event = list_event;
        add_copies(packets[i]);
      end
    endfunction

    function void list_write_end();
      list_pending = 0;
    endfunction

    function bit same_list(int first[$], int second[$]);
      if (first.size() != second.size())
        return 0;
      foreach (first[i])
        if (first[i] != second[i])
          return 0;
      return 1;
    endfunction

    function void remove_copies(seg_packet packet);
      for (int d = 0; d < 256; d++)
        for (int i = queue[d].size() - 1; i >= 0; i--)
          if (queue[d][i].packet == packet)
            queue[d].delete(i);
    endfunction

    // Fix the list version of an ambiguous packet
    function void resolve(seg_packet packet, int version, int d);
      int other;
      if (!packet.ambiguous || packet.resolved == version)
        return;
      if (packet.resolved >= 0) begin
        error($sformatf("packet %0d went to destinations of both the old and the new copy list (at destination %0d)", packet.id, d));
        return;
      end
      packet.resolved = version;
      other = 1 - version;
      if (version == 0)
        took_old_list++;
      else
        took_new_list++;
      if (version == 0) begin
        if (event_first_new.exists(packet.list_event) && event_first_new[packet.list_event] < packet.id)
          error($sformatf("packet %0d took the old copy list after packet %0d took the new one", packet.id, event_first_new[packet.list_event]));
        if (!event_last_old.exists(packet.list_event) || event_last_old[packet.list_event] < packet.id)
          event_last_old[packet.list_event] = packet.id;
      end
      else begin
        if (event_last_old.exists(packet.list_event) && event_last_old[packet.list_event] > packet.id)
          error($sformatf("packet %0d took the new copy list before packet %0d took the old one", packet.id, event_last_old[packet.list_event]));
        if (!event_first_new.exists(packet.list_event) || event_first_new[packet.list_event] > packet.id)
          event_first_new[packet.list_event] = packet.id;
      end
      for (int e = 0; e < 256; e++) begin
        if (active[e] != null && active[e].packet == packet && active[e].version == other)
          error($sformatf("packet %0d is being copied to destination %0d of the other copy list", packet.id, e));
        for (int i = queue[e].size() - 1; i >= 0; i--)
          if (queue[e][i].packet == packet) begin
            if (queue[e][i].version == other)
              queue[e].delete(i);
            else
              queue[e][i].version = -1;
          end
      end
    endfunction

    // Template and sequence-number writes: the old or the new value until the change is seen
    function void template_write_begin(int d, bit [127:0] value);
      template_next[d] = value;
      template_pending[d] = 1;
    endfunction

    function void template_write_end(int d);
      template_entry[d] = template_next[d];
      template_pending[d] = 0;
    endfunction

    function void sequence_write_begin(int d, bit [31:0] value);
      sequence_written[d] = value;
      sequence_pending[d] = 1;
    endfunction

    function void sequence_write_end(int d);
      if (sequence_pending[d])
        sequence_next[d] = sequence_written[d];
      sequence_pending[d] = 0;
    endfunction

    // Template set while no traffic can use it
    function void template_set(int d, bit [127:0] value);
      template_entry[d] = value;
      template_pending[d] = 0;
    endfunction

    // A destination's enable bit was cleared and its cells in flight have left
    function void disable_settled(int d);
      if (active[d] != null) begin
        if (active_cell[d] > 0)
          sequence_next[d]++;
        disabled_copies++;
        active[d] = null;
        active_cell[d] = 0;
      end
      disabled_copies += queue[d].size();
      queue[d].delete();
    endfunction

    function bit cell_matches(seg_packet packet, int index, bit [511:0] payload, bit [63:0] header);
      return payload == packet.cell_data(index) && header[23] == (index == packet.cells - 1) && int'(header[22:16]) == packet.cell_bytes(index);
    endfunction

    // Check one cell leaving the egress
    function void cell_out(bit [511:0] payload, bit [63:0] header, bit [31:0] crc, longint cycle);
      int d;
      int index;
      int choice;
      seg_packet packet;
      bit [23:0] field;
      bit [23:0] old_field;
      bit [23:0] new_field;
      bit [15:0] old_seq;
      tx_cells++;
      if (crc32_cell(payload) != crc)
        error($sformatf("cycle %0d: eg_crc %08x but the CRC-32 of eg_payload is %08x", cycle, crc, crc32_cell(payload)));
      if (header_crc(header[47:0]) != header[63:48])
        error($sformatf("cycle %0d: header %016x carries CRC-16 %04x, expected %04x", cycle, header, header[63:48], header_crc(header[47:0])));
      d = int'(header[31:24]);
      cells_seen[d]++;

      // Find the copy this cell belongs to
      if (active[d] != null) begin
        packet = active[d].packet;
        index = active_cell[d];
        if (!cell_matches(packet, index, payload, header))
          error($sformatf("cycle %0d: destination %0d cell %0d of packet %0d: data, bytes or last differ (got bytes %0d last %0d, expected %0d %0d)",
                          cycle, d, index, packet.id, header[22:16], header[23], packet.cell_bytes(index), index == packet.cells - 1));
      end
      else begin
        choice = -1;
        foreach (queue[d][i]) begin
          if (cell_matches(queue[d][i].packet, 0, payload, header)) begin
            choice = i;
            break;
          end
          if (queue[d][i].version < 0)
            break;
        end
        if (choice < 0) begin
          if (queue[d].size() == 0)
            error($sformatf("cycle %0d: unexpected cell for destination %0d (header %016x, seq %0d)", cycle, d, header, header[15:0]));
          else
            error($sformatf("cycle %0d: destination %0d expected cell 0 of packet %0d (%0d bytes), got a cell that matches no waiting copy (bytes %0d last %0d first byte %02x)",
                            cycle, d, queue[d][0].packet.id, queue[d][0].packet.length, header[22:16], header[23], payload[7:0]));
          return;
        end
        for (int i = 0; i < choice; i++) begin
          seg_copy skipped;
          skipped = queue[d].pop_front();
          resolve(skipped.packet, 1 - skipped.version, d);
        end
        active[d] = queue[d].pop_front();
        active_cell[d] = 0;
        packet = active[d].packet;
        if (active[d].version >= 0)
          resolve(packet, active[d].version, d);
        packet.seen = 1;
        index = 0;
      end

      // Template half in use
      old_field = (index == 0) ? template_entry[d][47:24] : template_entry[d][111:88];
      new_field = (index == 0) ? template_next[d][47:24] : template_next[d][111:88];
      field = header[47:24];
      if (template_pending[d] && field == new_field && field != old_field) begin
        template_switches++;
        template_entry[d] = template_next[d];
        template_pending[d] = 0;
      end
      else if (field != old_field && !(template_pending[d] && field == new_field))
        error($sformatf("cycle %0d: destination %0d cell %0d of packet %0d: template field %06x, expected %06x", cycle, d, index, packet.id, field, old_field));

      // Sequence number
      old_seq = sequence_next[d][15:0];
      if (sequence_pending[d] && header[15:0] == sequence_written[d][15:0] && header[15:0] != old_seq) begin
        sequence_switches++;
        sequence_next[d] = sequence_written[d] + 1;
        sequence_pending[d] = 0;
      end
      else if (header[15:0] != old_seq)
        error($sformatf("cycle %0d: destination %0d cell %0d of packet %0d: sequence number %0d, expected %0d", cycle, d, index, packet.id, header[15:0], old_seq));
      else
        sequence_next[d]++;

      active_cell[d]++;
      if (active_cell[d] >= packet.cells) begin
        active[d] = null;
        active_cell[d] = 0;
      end
    endfunction

    // Copies still owed to the egress
    function int outstanding();
      int count;
      count = 0;
      for (int d = 0; d < 256; d++) begin
        if (!enable[d])
          continue;
        count += queue[d].size();
        if (active[d] != null)
          count++;
      end
      return count;
    endfunction

    function void report_outstanding();
      int shown;
      shown = 0;
      for (int d = 0; d < 256; d++) begin
        if (active[d] != null && shown < 8) begin
          error($sformatf("destination %0d: packet %0d stopped after %0d of %0d cells", d, active[d].packet.id, active_cell[d], active[d].packet.cells));
          shown++;
        end
        if (queue[d].size() > 0 && shown < 8) begin
          error($sformatf("destination %0d: %0d copies never left, first packet %0d", d, queue[d].size(), queue[d][0].packet.id));
          shown++;
        end
      end
      foreach (packets[i])
        if (packets[i].ambiguous && packets[i].resolved < 0 && shown < 8) begin
          error($sformatf("packet %0d took neither copy list", packets[i].id));
          shown++;
        end
    endfunction

    // Forget packets whose copies have all left
    function void retire();
      while (packets.size() > 0 && !(packets[0].ambiguous && packets[0].resolved < 0)) begin
        if (still_owed(packets[0]))
          break;
        void'(packets.pop_front());
      end
    endfunction

    function bit still_owed(seg_packet packet);
      foreach (packet.dests[0][i]) begin
        int d = packet.dests[0][i];
        if (active[d] != null && active[d].packet == packet)
          return 1;
        foreach (queue[d][j])
          if (queue[d][j].packet == packet)
            return 1;
      end
      foreach (packet.dests[1][i]) begin
        int d = packet.dests[1][i];
        if (active[d] != null && active[d].packet == packet)
          return 1;
        foreach (queue[d][j])
          if (queue[d][j].packet == packet)
            return 1;
      end
      return 0;
    endfunction

  endclass

endpackage
