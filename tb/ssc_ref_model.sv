// Spreadwing-SSC reference model

package ssc_ref_pkg;

  import ssc_pkg::*;
  import ssc_bench_pkg::*;

  // what a read may return while its channel is in a given state
  typedef enum int {
    EXPECT_DATA,
    EXPECT_ERROR,
    EXPECT_EITHER
  } outcome_t;

  class ssc_request;
    int unsigned serial = 0;
    int port;
    bit write;
    bit [FABRIC_ADDR_BITS-1:0] addr;
    bit [FABRIC_TAG_BITS-1:0] tag = '0;
    bit [LINE_BITS-1:0] data = '0;
    longint offer_cycle;
    longint accept_cycle;
    longint response_cycle;
    bit response_error = 1'b0;
    int epoch = 0;
    outcome_t outcome = EXPECT_EITHER;
    bit lost = 1'b0;
    int phy_index;
    longint phy_cycle = -1;

    function new(int port, bit write, bit [FABRIC_ADDR_BITS-1:0] addr);
      this.port = port;
      this.write = write;
      this.addr = addr;
      offer_cycle = -1;
      accept_cycle = -1;
      response_cycle = -1;
      phy_index = -1;
    endfunction

    function bit done();
      return response_cycle >= 0 || lost;
    endfunction

    function string describe();
      string kind = "read";
      if (write) begin
        kind = "write";
      end
      return $sformatf("port %0d %s of line 0x%05h (channel %0d) tag 0x%02h", port, kind, addr,
                       address_channel(addr), tag);
    endfunction
  endclass

  class ssc_request_list;
    ssc_request items[$];
  endclass

  // writes to one line, in accept order and in the order they reached the PHY
  class ssc_line_history;
    ssc_request accepted[$];
    ssc_request issued[$];
  endclass

  class ssc_ref_model;
    longint cycle = 0;
    int unsigned next_serial = 1;

    // requests by line, by port and tag, by port and bank, and by write serial
    ssc_line_history lines [bit [FABRIC_ADDR_BITS-1:0]];
    ssc_request outstanding [bit [9:0]];
    ssc_request_list bank_order [bit [8:0]];
    ssc_request by_serial [int unsigned];
    int read_budget [bit [FABRIC_ADDR_BITS-1:0]];

    // newest write each port has read back from each line
    int seen_index [bit [21:0]];

    bit tag_busy [4][256] = '{default: '{default: 1'b0}};
    int next_tag [4] = '{default: 0};
    int outstanding_count [4] = '{default: 0};

    // first fabric read at each PHY since the bench last cleared the flag
    bit first_read_seen [CHANNEL_COUNT] = '{default: 1'b1};
    longint first_read_cycle [CHANNEL_COUNT] = '{default: 0};

    outcome_t channel_outcome [CHANNEL_COUNT] = '{default: EXPECT_ERROR};
    int channel_epoch [CHANNEL_COUNT] = '{default: 0};

    longint responses = 0;
    longint data_responses = 0;
    longint error_responses = 0;
    longint port_data_responses [4] = '{default: 0};
    longint port_error_responses [4] = '{default: 0};
    longint last_response_cycle = 0;

    // requests and tags

    function ssc_request create(int port, bit write, bit [FABRIC_ADDR_BITS-1:0] addr);
      ssc_request request = new(port, write, addr);
      if (write) begin
        request.serial = next_serial;
        next_serial++;
        for (int word = 1; word < LINE_BITS / 32; word++) begin
          request.data[word*32 +: 32] = $urandom;
        end
        request.data[31:0] = request.serial;
      end
      return request;
    endfunction

    function int allocate_tag(int port);
      for (int step = 0; step < 256; step++) begin
        int tag = (next_tag[port] + step) % 256;
        if (!tag_busy[port][tag]) begin
          tag_busy[port][tag] = 1;
          next_tag[port] = (tag + 1) % 256;
          return tag;
        end
      end
      return -1;
    endfunction

    function bit [8:0] bank_key(ssc_request request);
      return {2'(request.port), request.addr[6:0]};
    endfunction

    function ssc_line_history history(bit [FABRIC_ADDR_BITS-1:0] addr);
      if (!lines.exists(addr)) begin
        lines[addr] = new;
      end
      return lines[addr];
    endfunction

    // read outcome by channel

    function void set_outcome(int channel, outcome_t outcome);
      if (channel_outcome[channel] != outcome) begin
        channel_outcome[channel] = outcome;
        channel_epoch[channel]++;
      end
    endfunction

    // request taken by a fabric port

    function void accept(ssc_request request);
      bit [9:0] key = {2'(request.port), request.tag};
      bit [8:0] order_key = bank_key(request);
      int channel = address_channel(request.addr);

      request.accept_cycle = cycle;
      request.epoch = channel_epoch[channel];
      request.outcome = channel_outcome[channel];
      outstanding[key] = request;
      outstanding_count[request.port]++;

      if (!bank_order.exists(order_key)) begin
        bank_order[order_key] = new;
      end
      bank_order[order_key].items.push_back(request);

      if (!address_reserved(request.addr)) begin
        if (request.write) begin
          ssc_line_history line = history(request.addr);
          line.accepted.push_back(request);
          by_serial[request.serial] = request;
        end else if (read_budget.exists(request.addr)) begin
          read_budget[request.addr]++;
        end else begin
          read_budget[request.addr] = 1;
        end
      end
    endfunction

    // response taken from a fabric port

    function void response(int port, bit write, bit error, bit [FABRIC_TAG_BITS-1:0] tag,
                           bit [LINE_BITS-1:0] data);
      bit [9:0] key = {2'(port), tag};
      ssc_request request;
      ssc_request_list order;
      int channel;
      outcome_t outcome;

      responses++;
      last_response_cycle = cycle;
      if (!outstanding.exists(key)) begin
        fail($sformatf("port %0d: response with tag 0x%02h, which has no request outstanding", port, tag));
        return;
      end
      request = outstanding[key];
      outstanding.delete(key);
      tag_busy[port][tag] = 0;
      outstanding_count[port]--;
      request.response_cycle = cycle;
      request.response_error = error;
      channel = address_channel(request.addr);

      // check order within the bank
      order = bank_order[bank_key(request)];
      if (order.items[0] != request) begin
        fail($sformatf("%s answered before the older %s to the same bank", request.describe(),
                       order.items[0].describe()));
      end
      foreach (order.items[index]) begin
        if (order.items[index] == request) begin
          order.items.delete(index);
          break;
        end
      end

      if (write != request.write) begin
        fail($sformatf("%s answered with rsp_write %0d", request.describe(), write));
        return;
      end

      if (address_reserved(request.addr)) begin
        if (!error) begin
          fail($sformatf("%s to the reserved row answered without an error", request.describe()));
        end
        return;
      end

      if (request.write) begin
        if (error) begin
          fail($sformatf("%s answered with an error", request.describe()));
        end else if (request.phy_index < 0) begin
          fail($sformatf("%s completed before its command reached PHY %0d", request.describe(), channel));
        end
        return;
      end

      // judge a read against the channel's state over its lifetime
      outcome = (channel_epoch[channel] != request.epoch) ? EXPECT_EITHER : request.outcome;
      if (error) begin
        error_responses++;
        port_error_responses[port]++;
        if (outcome == EXPECT_DATA) begin
          fail($sformatf("%s answered with an error while channel %0d was trained and running",
                         request.describe(), channel));
        end
        return;
      end
      data_responses++;
      port_data_responses[port]++;
      if (outcome == EXPECT_ERROR) begin
        fail($sformatf("%s returned data while channel %0d had to answer reads with errors",
                       request.describe(), channel));
        return;
      end
      check_read(request, data);
    endfunction

    // Accept exactly the writes that the ordering rules allow. Service order is the order in which the
    // writes reached the PHY.
    function void check_read(ssc_request request, bit [LINE_BITS-1:0] data);
      bit [21:0] seen_key = {2'(request.port), request.addr};
      ssc_line_history line = history(request.addr);
      int low = -1;
      int high = line.issued.size();
      int found = -2;

      foreach (line.accepted[index]) begin
        ssc_request write = line.accepted[index];
        if (write.port == request.port && !write.lost && write.accept_cycle < request.accept_cycle &&
            write.phy_index < 0) begin
          fail($sformatf("%s served before the older %s reached the PHY", request.describe(),
                         write.describe()));
        end
      end

      foreach (line.issued[index]) begin
        ssc_request write = line.issued[index];
        if (write.response_cycle >= 0 && write.response_cycle < request.offer_cycle) begin
          low = index;
        end
        if (write.port == request.port) begin
          if (write.accept_cycle < request.accept_cycle) begin
            low = index > low ? index : low;
          end else if (high == line.issued.size()) begin
            high = index;
          end
        end
      end
      if (seen_index.exists(seen_key) && seen_index[seen_key] > low) begin
        low = seen_index[seen_key];
      end

      for (int index = high - 1; index >= 0 && index >= low && found == -2; index--) begin
        ssc_request write = line.issued[index];
        if (write != null && data == write.data) begin
          found = index;
        end
      end
      if (found == -2 && low < 0 && data == initial_line(request.addr)) begin
        found = -1;
      end

      if (found == -2) begin
        fail($sformatf("%s returned data 0x..%08h, which matches none of the %0d write(s) it may see",
                       request.describe(), data[31:0], high - low));
        for (int index = 0; index < line.issued.size(); index++) begin
          $display("    write %0d: port %0d serial %0d accepted %0d answered %0d", index,
                   line.issued[index].port, line.issued[index].serial, line.issued[index].accept_cycle,
                   line.issued[index].response_cycle);
        end
        $display("    read accepted %0d offered %0d, allowed writes %0d to %0d", request.accept_cycle,
                 request.offer_cycle, low, high - 1);
        return;
      end
      seen_index[seen_key] = found;
    endfunction

    // command seen at a PHY

    function void phy_command(int channel, bit write, bit [DIE_COUNT-1:0] die, bit [BANK_BITS-1:0] bank,
                              bit [ROW_BITS-1:0] row, bit [LINE_BITS-1:0] data);
      bit [1:0] die_index;
      bit [FABRIC_ADDR_BITS-1:0] addr;
      ssc_request request;

      if (row == TRAIN_ROW) begin
        return;
      end
      for (int index = DIE_COUNT - 1; index >= 0; index--) begin
        if (die[index]) begin
          die_index = 2'(index);
        end
      end
      addr = {row, die_index, bank, 2'(channel)};

      if (!write) begin
        if (!first_read_seen[channel]) begin
          first_read_seen[channel] = 1'b1;
          first_read_cycle[channel] = cycle;
        end
        if (!read_budget.exists(addr) || read_budget[addr] == 0) begin
          fail($sformatf("PHY %0d read line 0x%05h, for which no fabric read is waiting", channel, addr));
        end else begin
          read_budget[addr]--;
        end
        return;
      end

      if (!by_serial.exists(data[31:0])) begin
        fail($sformatf("PHY %0d write to line 0x%05h carries data that no fabric write sent", channel, addr));
        return;
      end
      request = by_serial[data[31:0]];
      if (request.addr != addr) begin
        fail($sformatf("%s reached PHY %0d as a write to line 0x%05h", request.describe(), channel, addr));
      end else if (request.data != data) begin
        fail($sformatf("%s reached the PHY with corrupted data", request.describe()));
      end else if (request.phy_index >= 0) begin
        fail($sformatf("%s reached the PHY twice", request.describe()));
      end else begin
        ssc_line_history line = history(addr);
        request.phy_index = line.issued.size();
        request.phy_cycle = cycle;
        line.issued.push_back(request);
      end
    endfunction

    // Drop every request in flight once a core reset has acted. Their writes may still have reached the
    // stack, which the PHY record shows.
    function void drop_in_flight();
      foreach (outstanding[key]) begin
        outstanding[key].lost = 1;
        tag_busy[key[9:8]][key[7:0]] = 0;
      end
      outstanding.delete();
      bank_order.delete();
      for (int port = 0; port < 4; port++) begin
        outstanding_count[port] = 0;
      end
    endfunction

    function int outstanding_total();
      return outstanding_count[0] + outstanding_count[1] + outstanding_count[2] + outstanding_count[3];
    endfunction

    function void outstanding_reads(int channel, ref ssc_request list[$]);
      foreach (outstanding[key]) begin
        if (!outstanding[key].write && address_channel(outstanding[key].addr) == channel) begin
          list.push_back(outstanding[key]);
        end
      end
    endfunction
  endclass

endpackage
