-- Buffer ownership messages

-- Left out: destination disable and the skip request, copy-list lookups (ingress picks each packet's
-- destinations), credit overflow, resets and cycle timing. A read samples the SRAM when it is issued,
-- because the SRAM reads two cycles after issue and a freed block needs more cycles than that to
-- reach a bank as a new write (free walk, free-block queue, segmenter take, launch, bank input).

const
  HANDOVER_ALL_BANKS : true;

  BANKS : 2;
  BLOCKS : 3;
  PACKETS : 2;
  DESTINATIONS : 2;
  CONTEXTS : 2;
  MAX_CELLS : 3;
  BANK_WRITE_CREDITS : 2;
  CREDIT_LIMIT : 1;

type
  bank_t : 0..BANKS-1;
  block_t : 0..BLOCKS-1;
  packet_t : 0..PACKETS-1;
  dest_t : 0..DESTINATIONS-1;
  context_t : 0..CONTEXTS-1;
  cell_t : 0..MAX_CELLS-1;
  cells_t : 0..MAX_CELLS;
  credit_t : 0..CREDIT_LIMIT;
  outstanding_t : 0..BANK_WRITE_CREDITS;
  live_t : 0..PACKETS;
  slot_t : 0..PACKETS-1;

  -- A word that has not been written since its block was allocated is stale.
  word_t : record
    valid : boolean;
    packet : packet_t;
    cell : cell_t;
  end;

  write_t : record
    block : block_t;
    packet : packet_t;
    cell : cell_t;
  end;

  bank_state_t : record
    queue : array [0..BANK_WRITE_CREDITS-1] of write_t;
    count : outstanding_t;
    sram : array [block_t] of word_t;
  end;

  phase_t : enum { IDLE, WRITING, HANDOVER, QUEUED, COPYING, FREEING };

  packet_state_t : record
    phase : phase_t;
    dests : array [dest_t] of boolean;
    pending : array [dest_t] of boolean;
    cells : cells_t;
    written : cells_t;
    start : bank_t;
    head : block_t;
    tail : block_t;
    need : array [bank_t] of outstanding_t;
    expanded : 0..DESTINATIONS;
    copies : 0..DESTINATIONS;
  end;

  context_state_t : record
    valid : boolean;
    packet : packet_t;
    dest : dest_t;
    cell : cell_t;
    block : block_t;
    next : block_t;
    next_valid : boolean;
    wait : array [context_t] of boolean;
  end;

  owner_t : record
    free : boolean;
    packet : packet_t;
  end;

  egress_state_t : record
    busy : boolean;
    packet : packet_t;
    cell : cell_t;
  end;

var
  bank : array [bank_t] of bank_state_t;
  packet : array [packet_t] of packet_state_t;
  context : array [context_t] of context_state_t;

  -- segmenter
  next_bank : bank_t;
  have_block : boolean;
  current_block : block_t;
  outstanding : array [bank_t] of outstanding_t;

  -- allocator
  free_map : array [block_t] of boolean;
  link : array [block_t] of block_t;
  walk_busy : boolean;
  walk_packet : packet_t;
  walk_block : block_t;
  walk_tail : block_t;

  -- credits and the fabric adapter
  credit : array [dest_t] of credit_t;
  in_flight : array [dest_t] of credit_t;

  -- checker state, not hardware
  owner : array [block_t] of owner_t;
  order : array [slot_t] of packet_t;
  live : live_t;
  egress : array [dest_t] of egress_state_t;

-- Bank and block of a cell
function cell_bank(p : packet_t; i : cell_t) : bank_t;
begin
  return (packet[p].start + i) % BANKS;
end;

function blocks_of(p : packet_t) : cells_t;
begin
  return (packet[p].cells + BANKS - 1) / BANKS;
end;

-- Drop a packet from the arrival order
procedure retire_order(p : packet_t);
var
  j : live_t;
  found : boolean;
begin
  found := false;
  for i : slot_t do
    if i < live then
      if order[i] = p then
        found := true;
      end;
      if found & i + 1 < live then
        order[i] := order[i + 1];
      end;
    end;
  end;
  assert found "retired packet not in arrival order";
  live := live - 1;
  undefine order[live];
end;

-- Oldest live packet that still owes destination d a copy
function oldest_owing(d : dest_t) : packet_t;
var
  result : packet_t;
  found : boolean;
begin
  found := false;
  for i : slot_t do
    if i < live & !found then
      if packet[order[i]].phase != FREEING & packet[order[i]].pending[d] then
        result := order[i];
        found := true;
      end;
    end;
  end;
  assert found "copy to a destination that is owed nothing";
  return result;
end;

-- Oldest packet not yet handed over
function oldest_waiting() : packet_t;
var
  result : packet_t;
  found : boolean;
begin
  found := false;
  for i : slot_t do
    if i < live & !found then
      if packet[order[i]].phase = HANDOVER | packet[order[i]].phase = WRITING then
        result := order[i];
        found := true;
      end;
    end;
  end;
  return result;
end;

-- Head of the scheduler packet queue
function queue_head_is(p : packet_t) : boolean;
var
  found : boolean;
  result : boolean;
begin
  found := false;
  result := false;
  for i : slot_t do
    if i < live & !found then
      if packet[order[i]].phase = QUEUED then
        result := order[i] = p;
        found := true;
      end;
    end;
  end;
  return result;
end;

function context_free() : boolean;
begin
  for c : context_t do
    if !context[c].valid then
      return true;
    end;
  end;
  return false;
end;

startstate "reset"
  for k : bank_t do
    bank[k].count := 0;
    for b : block_t do
      bank[k].sram[b].valid := false;
      undefine bank[k].sram[b].packet;
      undefine bank[k].sram[b].cell;
    end;
    undefine bank[k].queue;
    outstanding[k] := 0;
  end;
  for p : packet_t do
    undefine packet[p];
    packet[p].phase := IDLE;
  end;
  for c : context_t do
    undefine context[c];
    context[c].valid := false;
  end;
  next_bank := 0;
  have_block := false;
  undefine current_block;
  for b : block_t do
    free_map[b] := true;
    undefine link[b];
    owner[b].free := true;
    undefine owner[b].packet;
  end;
  walk_busy := false;
  undefine walk_packet;
  undefine walk_block;
  undefine walk_tail;
  for d : dest_t do
    credit[d] := 0;
    in_flight[d] := CREDIT_LIMIT;
    egress[d].busy := false;
    undefine egress[d].packet;
    undefine egress[d].cell;
  end;
  undefine order;
  live := 0;
end;

-- Ingress: a new packet starts when the segmenter is idle
ruleset p : packet_t; cells : 1..MAX_CELLS; mask : 0..(1 << DESTINATIONS) - 1 do
  rule "packet arrives"
    packet[p].phase = IDLE & !exists q : packet_t do packet[q].phase = WRITING endexists
    & forall q : packet_t do q >= p | packet[q].phase != IDLE endforall
  ==>
  begin
    packet[p].phase := WRITING;
    packet[p].cells := cells;
    packet[p].written := 0;
    packet[p].start := next_bank;
    for d : dest_t do
      packet[p].dests[d] := ((mask >> d) & 1) = 1;
      packet[p].pending[d] := ((mask >> d) & 1) = 1;
    end;
    order[live] := p;
    live := live + 1;
  end;
end;

-- Segmenter: launch one cell write against the bank's write credits
procedure launch_cell(p : packet_t);
var
  k : bank_t;
  i : cell_t;
begin
  i := packet[p].written;
  k := cell_bank(p, i);
  bank[k].queue[bank[k].count].block := current_block;
  bank[k].queue[bank[k].count].packet := p;
  bank[k].queue[bank[k].count].cell := i;
  bank[k].count := bank[k].count + 1;
  outstanding[k] := outstanding[k] + 1;
  next_bank := (k + 1) % BANKS;
  packet[p].written := i + 1;
  if (i + 1) % BANKS = 0 | i + 1 = packet[p].cells then
    have_block := false;
    undefine current_block;
  end;
  if i + 1 = packet[p].cells then
    packet[p].phase := HANDOVER;
    for j : bank_t do
      if HANDOVER_ALL_BANKS | j = k then
        packet[p].need[j] := outstanding[j];
      else
        packet[p].need[j] := 0;
      end;
    end;
  end;
end;

-- Segmenter: take a free block at cells 0, BANKS, 2 BANKS and write into it
ruleset p : packet_t; b : block_t do
  rule "segmenter takes block"
    packet[p].phase = WRITING & !have_block & free_map[b]
    & outstanding[cell_bank(p, packet[p].written)] < BANK_WRITE_CREDITS
  ==>
  begin
    assert owner[b].free "allocated block is owned";
    free_map[b] := false;
    owner[b].free := false;
    owner[b].packet := p;
    for k : bank_t do
      bank[k].sram[b].valid := false;
      undefine bank[k].sram[b].packet;
      undefine bank[k].sram[b].cell;
    end;
    if packet[p].written = 0 then
      packet[p].head := b;
    else
      link[packet[p].tail] := b;
    end;
    packet[p].tail := b;
    current_block := b;
    have_block := true;
    launch_cell(p);
  end;
end;

ruleset p : packet_t do
  rule "segmenter writes cell"
    packet[p].phase = WRITING & have_block
    & outstanding[cell_bank(p, packet[p].written)] < BANK_WRITE_CREDITS
  ==>
  begin
    launch_cell(p);
  end;
end;

-- Bank: retire the oldest buffered write in a cycle without a read, and count its wr_done
ruleset k : bank_t do
  rule "bank retires write"
    bank[k].count > 0
  ==>
  var
    w : write_t;
  begin
    w := bank[k].queue[0];
    assert !owner[w.block].free & owner[w.block].packet = w.packet "write into a block its packet does not own";
    assert packet[w.packet].phase != IDLE & packet[w.packet].phase != FREEING "write retires after its packet was freed";
    bank[k].sram[w.block].valid := true;
    bank[k].sram[w.block].packet := w.packet;
    bank[k].sram[w.block].cell := w.cell;
    for j : 0..BANK_WRITE_CREDITS-2 do
      bank[k].queue[j] := bank[k].queue[j + 1];
    end;
    undefine bank[k].queue[BANK_WRITE_CREDITS - 1];
    bank[k].count := bank[k].count - 1;

    assert outstanding[k] > 0 "wr_done with no write outstanding";
    outstanding[k] := outstanding[k] - 1;
    for p : packet_t do
      if packet[p].phase = HANDOVER then
        if packet[p].need[k] > 0 then
          packet[p].need[k] := packet[p].need[k] - 1;
        end;
      end;
    end;
  end;
end;

-- Segmenter: hand a packet over in arrival order
ruleset p : packet_t do
  rule "segmenter hands over packet"
    packet[p].phase = HANDOVER & oldest_waiting() = p
    & forall k : bank_t do packet[p].need[k] = 0 endforall
  ==>
  begin
    packet[p].phase := QUEUED;
    packet[p].expanded := 0;
    packet[p].copies := 0;
    undefine packet[p].need;
    undefine packet[p].written;
  end;
end;

-- Scheduler: expand the queue head one destination at a time
ruleset p : packet_t; c : context_t do
  rule "scheduler expands destination"
    packet[p].phase = QUEUED & queue_head_is(p) & packet[p].expanded < DESTINATIONS
    & (!packet[p].dests[packet[p].expanded] | (!context[c].valid
       & forall e : context_t do e >= c | context[e].valid endforall))
  ==>
  var
    d : dest_t;
  begin
    d := packet[p].expanded;
    if packet[p].dests[d] then
      context[c].valid := true;
      context[c].packet := p;
      context[c].dest := d;
      context[c].cell := 0;
      context[c].block := packet[p].head;
      context[c].next_valid := false;
        undefine context[c].next;
      for e : context_t do
        context[c].wait[e] := context[e].valid & e != c & context[e].dest = d;
      end;
      packet[p].copies := packet[p].copies + 1;
    end;
    packet[p].expanded := d + 1;
    if d + 1 = DESTINATIONS then
      packet[p].phase := COPYING;
      undefine packet[p].expanded;
      undefine packet[p].dests;
    end;
  end;
end;

-- Scheduler: free a packet whose copies have all issued, or that has none
ruleset p : packet_t do
  rule "scheduler frees packet"
    packet[p].phase = COPYING & packet[p].copies = 0 & !walk_busy
  ==>
  begin
    assert forall d : dest_t do !packet[p].pending[d] endforall "packet freed before all its copies were sent";
    packet[p].phase := FREEING;
    walk_busy := true;
    walk_packet := p;
    walk_block := packet[p].head;
    walk_tail := packet[p].tail;
    undefine packet[p];
    packet[p].phase := FREEING;
  end;
end;

-- Allocator: free walk, one block per step
rule "allocator frees block"
  walk_busy
==>
var
  b : block_t;
begin
  b := walk_block;
  assert !owner[b].free "block freed twice";
  assert owner[b].packet = walk_packet "block freed by a packet that does not own it";
  for c : context_t do
    if context[c].valid then
      assert !(context[c].block = b & context[c].packet = walk_packet) "block freed while a copy still reads it";
    end;
  end;
  owner[b].free := true;
  undefine owner[b].packet;
  free_map[b] := true;
  for k : bank_t do
    bank[k].sram[b].valid := false;
    undefine bank[k].sram[b].packet;
    undefine bank[k].sram[b].cell;
  end;
  if b = walk_tail then
    retire_order(walk_packet);
    packet[walk_packet].phase := IDLE;
    walk_busy := false;
    undefine walk_packet;
    undefine walk_block;
    undefine walk_tail;
  else
    walk_block := link[b];
  end;
  undefine link[b];
end;

-- Scheduler: prefetch the next block of a copy through the link table
ruleset c : context_t do
  rule "scheduler reads link"
    context[c].valid & !context[c].next_valid
    & context[c].cell / BANKS + 1 < blocks_of(context[c].packet)
  ==>
  begin
    assert !owner[context[c].block].free & owner[context[c].block].packet = context[c].packet "link read of a block the copy does not own";
    context[c].next := link[context[c].block];
    context[c].next_valid := true;
  end;
end;

-- Scheduler: issue one cell of an active copy with credit
ruleset c : context_t do
  rule "scheduler issues cell"
    context[c].valid
    & forall e : context_t do !context[c].wait[e] endforall
    & credit[context[c].dest] > 0
    & ((context[c].cell + 1) % BANKS != 0 | context[c].cell + 1 = packet[context[c].packet].cells | context[c].next_valid)
  ==>
  var
    p : packet_t;
    d : dest_t;
    i : cell_t;
    b : block_t;
    k : bank_t;
    word : word_t;
  begin
    p := context[c].packet;
    d := context[c].dest;
    i := context[c].cell;
    b := context[c].block;
    k := cell_bank(p, i);

    -- check ownership and data of the read
    assert !owner[b].free & owner[b].packet = p "read of a block the copy does not own";
    word := bank[k].sram[b];
    assert word.valid "stale read: the cell is still in the write buffer";
    assert word.packet = p & word.cell = i "read returns another cell";

    -- check order at the destination
    if i = 0 then
      assert !egress[d].busy "copy starts inside another copy";
      assert oldest_owing(d) = p "copies leave out of packet order";
      egress[d].busy := true;
      egress[d].packet := p;
    end;
    assert egress[d].busy & egress[d].packet = p "cell of another copy inside a copy";
    if i = 0 then
      assert isundefined(egress[d].cell) "cells of a copy out of order";
    else
      assert !isundefined(egress[d].cell) "cells of a copy out of order";
      assert egress[d].cell + 1 = i "cells of a copy out of order";
    end;
    egress[d].cell := i;

    -- take the credit
    credit[d] := credit[d] - 1;
    in_flight[d] := in_flight[d] + 1;

    -- advance the copy
    if i + 1 = packet[p].cells then
      egress[d].busy := false;
      undefine egress[d].packet;
      undefine egress[d].cell;
      packet[p].pending[d] := false;
      packet[p].copies := packet[p].copies - 1;
      undefine context[c];
      context[c].valid := false;
      for e : context_t do
        if context[e].valid then
          context[e].wait[c] := false;
        end;
      end;
    else
      context[c].cell := i + 1;
      if (i + 1) % BANKS = 0 then
        context[c].block := context[c].next;
        context[c].next_valid := false;
        undefine context[c].next;
      end;
    end;
  end;
end;

-- Fabric adapter: consume a cell and return its credit
ruleset d : dest_t do
  rule "adapter returns credit"
    in_flight[d] > 0
  ==>
  begin
    assert credit[d] < CREDIT_LIMIT "credit return above the limit";
    in_flight[d] := in_flight[d] - 1;
    credit[d] := credit[d] + 1;
  end;
end;

-- Credits are conserved
ruleset d : dest_t do
  invariant "credits conserved"
    credit[d] + in_flight[d] = CREDIT_LIMIT;
end;

-- Blocks are free exactly when the allocator holds them
invariant "free map matches ownership"
  forall b : block_t do free_map[b] = owner[b].free endforall;

-- Every state can drain to an empty buffer
liveness "buffer drains"
  live = 0 & forall b : block_t do free_map[b] endforall;
