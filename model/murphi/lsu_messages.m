-- LSU ordering messages

const
  -- 0 none, 1 commit without the older-store rule, 2 acknowledgment before the bank write,
  -- 3 grant without its credit
  FAULT: 0;

  WINDOW: 3;
  BYTES: 1;
  PATTERNS: 1;
  SB: 2;
  LH: 2;
  QUEUE: 2;
  CREDITS: 2;
  LOADS: 2;

type
  -- Tags count from the last committed tag, which is always 0
  tag_t: -WINDOW..WINDOW;
  live_t: 1..WINDOW;
  byte_t: 0..BYTES-1;
  bit_t: 0..1;
  mask_t: array [byte_t] of boolean;
  word_t: array [byte_t] of bit_t;

  sb_index: 0..SB-1;
  sb_count: 0..SB;
  lh_index: 0..LH-1;
  lh_count: 0..LH;
  queue_index: 0..QUEUE-1;
  queue_count_t: 0..QUEUE;
  load_id: 0..LOADS-1;
  load_count: 0..LOADS;

  entry_state: enum { WAITING, COMMITTED, DRAINING };

  store_entry: record
    state: entry_state;
    be: mask_t;
    data: word_t;
    tag: tag_t;
  end;

  history_entry: record
    be: mask_t;
    tag: tag_t;
  end;

  drain_message: record
    be: mask_t;
    data: word_t;
  end;

  read_message: record
    id: load_id;
    forward: word_t;
    mask: mask_t;
  end;

  load_state: enum { IDLE, ISSUED, RETURNED, RETIRED };

  ghost_load: record
    state: load_state;
    tag: tag_t;
    be: mask_t;
    expect: word_t;
    stale: mask_t;
    squashed: boolean;
  end;

  ghost_store: record
    committed: boolean;
    tag: tag_t;
    be: mask_t;
    data: word_t;
  end;

var
  -- tile
  buffer: array [sb_index] of store_entry;
  buffer_count: sb_count;
  history: array [lh_index] of history_entry;
  history_count: lh_count;
  last_valid: boolean;
  credits: 0..CREDITS;

  -- top
  queue: array [queue_index] of drain_message;
  queue_count: queue_count_t;
  memory: word_t;
  late_write_valid: boolean;
  late_write: drain_message;

  -- messages in flight
  credit_messages: 0..CREDITS;
  ack_messages: 0..CREDITS;
  reads: array [load_id] of read_message;
  read_count: load_count;
  report_valid: boolean;
  report_tag: tag_t;

  -- controller
  store_tag: tag_t;
  pending_valid: boolean;
  pending_tag: tag_t;

  -- reference
  loads: array [load_id] of ghost_load;
  -- one more than the buffer, for a write that lands after its release
  unwritten: array [0..SB] of ghost_store;
  unwritten_count: 0..SB+1;

-- Byte helpers

function lane_bit(pattern: 0..PATTERNS; lane: byte_t): boolean;
var value: 0..PATTERNS;
begin
  value := pattern;
  for k: byte_t do
    if k < lane then
      value := value / 2;
    end;
  end;
  return value % 2 = 1;
end;

function overlap(a: mask_t; b: mask_t): boolean;
begin
  return exists k: byte_t do a[k] & b[k] end;
end;

procedure apply_word(var target: word_t; be: mask_t; data: word_t);
begin
  for k: byte_t do
    if be[k] then
      target[k] := data[k];
    end;
  end;
end;

-- Reference value of a load

function reference_word(tag: tag_t): word_t;
var value: word_t;
begin
  value := memory;
  for i: 0..SB do
    if i < unwritten_count then
      if unwritten[i].committed | unwritten[i].tag < tag then
        apply_word(value, unwritten[i].be, unwritten[i].data);
      end;
    end;
  end;
  return value;
end;

-- Reference loads

function live_loads(): load_count;
var count: load_count;
begin
  count := 0;
  for j: load_id do
    if (loads[j].state = ISSUED | loads[j].state = RETURNED) & !loads[j].squashed then
      count := count + 1;
    end;
  end;
  return count;
end;

procedure free_load(j: load_id);
begin
  undefine loads[j];
  loads[j].state := IDLE;
end;

-- Keep reference slots packed, so that slot order carries no state
procedure pack_loads();
var
  packed: array [load_id] of ghost_load;
  count: load_count;
  renumber: array [load_id] of load_id;
begin
  undefine packed;
  undefine renumber;
  count := 0;
  for j: load_id do
    if loads[j].state != IDLE then
      packed[count] := loads[j];
      renumber[j] := count;
      count := count + 1;
    end;
  end;
  for j: load_id do
    if j >= count then
      undefine packed[j];
      packed[j].state := IDLE;
    end;
  end;
  loads := packed;
  for r: load_id do
    if r < read_count then
      reads[r].id := renumber[reads[r].id];
    end;
  end;
end;

-- Drop retired loads once no older store can still arrive
procedure forget_retired();
begin
  for j: load_id do
    if loads[j].state = RETIRED & loads[j].tag <= store_tag then
      free_load(j);
    end;
  end;
  pack_loads();
end;

startstate
begin
  undefine buffer;
  buffer_count := 0;
  undefine history;
  history_count := 0;
  last_valid := false;
  credits := CREDITS;

  undefine queue;
  queue_count := 0;
  for k: byte_t do
    memory[k] := 0;
  end;
  late_write_valid := false;
  undefine late_write;

  credit_messages := 0;
  ack_messages := 0;
  undefine reads;
  read_count := 0;
  report_valid := false;
  undefine report_tag;

  store_tag := 1;
  pending_valid := false;
  undefine pending_tag;

  for j: load_id do
    free_load(j);
  end;
  undefine unwritten;
  unwritten_count := 0;
end;

-- Present a load

ruleset tag: live_t; enables: 1..PATTERNS do
rule "load"
  read_count < LOADS & live_loads() < LH
  & exists j: load_id do loads[j].state = IDLE end
==>
var
  be: mask_t;
  id: load_id;
  message: read_message;
begin
  for k: byte_t do
    be[k] := lane_bit(enables, k);
  end;

  -- take the first free reference slot
  id := LOADS - 1;
  for j: load_id do
    if loads[j].state = IDLE & j < id then
      id := j;
    end;
  end;
  loads[id].state := ISSUED;
  loads[id].tag := tag;
  loads[id].be := be;
  loads[id].expect := reference_word(tag);
  for k: byte_t do
    loads[id].stale[k] := false;
  end;
  loads[id].squashed := false;

  -- match and select, youngest entry last
  message.id := id;
  for k: byte_t do
    message.mask[k] := false;
    message.forward[k] := 0;
  end;
  for i: sb_index do
    if i < buffer_count then
      if buffer[i].state != WAITING | buffer[i].tag < tag then
        for k: byte_t do
          if buffer[i].be[k] then
            message.mask[k] := true;
            message.forward[k] := buffer[i].data[k];
          end;
        end;
      end;
    end;
  end;
  reads[read_count] := message;
  read_count := read_count + 1;

  -- enter the history
  if history_count = LH then
    error "load finds the history full";
  end;
  history[history_count].be := be;
  history[history_count].tag := tag;
  history_count := history_count + 1;
end;
end;

-- Present a store of the current iteration

ruleset enables: 1..PATTERNS; values: 0..PATTERNS do
rule "store"
  buffer_count < SB
  & forall k: byte_t do lane_bit(enables, k) | !lane_bit(values, k) end
==>
var
  entry: store_entry;
  written_committed: boolean;
  hit: boolean;
  hit_tag: tag_t;
begin
  for k: byte_t do
    entry.be[k] := lane_bit(enables, k);
    if entry.be[k] then
      entry.data[k] := lane_bit(values, k) ? 1 : 0;
    else
      undefine entry.data[k];
    end;
  end;
  written_committed := last_valid & store_tag <= 0;

  -- mark younger loads that already read these bytes
  for j: load_id do
    if loads[j].state != IDLE & !loads[j].squashed then
      if store_tag < loads[j].tag then
        if loads[j].state = RETIRED & overlap(loads[j].be, entry.be) then
          error "store arrives after a younger overlapping load was committed";
        end;
      end;
    end;
    if (loads[j].state = ISSUED | loads[j].state = RETURNED) & !loads[j].squashed then
      if store_tag < loads[j].tag then
        for k: byte_t do
          if entry.be[k] then
            loads[j].stale[k] := true;
          end;
        end;
      end;
    end;
  end;

  -- add to the reference in arrival order
  unwritten[unwritten_count].committed := written_committed;
  unwritten[unwritten_count].be := entry.be;
  unwritten[unwritten_count].data := entry.data;
  if written_committed then
    undefine unwritten[unwritten_count].tag;
  else
    unwritten[unwritten_count].tag := store_tag;
  end;
  unwritten_count := unwritten_count + 1;

  -- write the tail, committed if its iteration is
  if written_committed then
    entry.state := COMMITTED;
    undefine entry.tag;
  else
    entry.state := WAITING;
    entry.tag := store_tag;
  end;
  buffer[buffer_count] := entry;
  buffer_count := buffer_count + 1;

  -- check the history and report the oldest hit
  hit := false;
  for i: lh_index do
    if i < history_count then
      if store_tag < history[i].tag & overlap(history[i].be, entry.be) then
        if !hit | history[i].tag < hit_tag then
          hit := true;
          hit_tag := history[i].tag;
        end;
      end;
    end;
  end;

  -- merge with a report in flight, since the controller keeps only the oldest
  if hit then
    if !report_valid | hit_tag < report_tag then
      report_valid := true;
      report_tag := hit_tag;
    end;
  end;
end;
end;

-- Move stores to the next iteration

rule "next store iteration"
  store_tag < WINDOW
==>
begin
  store_tag := store_tag + 1;
  forget_retired();
end;

-- Commit

ruleset tag: live_t do
rule "commit"
  (FAULT = 1 | store_tag >= tag) & store_tag - tag >= -WINDOW
  & !report_valid
  & !(pending_valid & pending_tag <= tag)
  & !exists j: load_id do
      loads[j].state = ISSUED & !loads[j].squashed & loads[j].tag <= tag
    end
==>
var
  kept: 0..LH;
begin
  -- check and retire reference loads
  for j: load_id do
    if loads[j].state = RETURNED & !loads[j].squashed & loads[j].tag <= tag then
      if overlap(loads[j].stale, loads[j].be) then
        error "committed load read data that an older store changed later";
      end;
      if store_tag < loads[j].tag then
        loads[j].state := RETIRED;
        undefine loads[j].expect;
        undefine loads[j].stale;
        loads[j].tag := loads[j].tag - tag;
      else
        free_load(j);
      end;
    else
      if loads[j].state != IDLE & !loads[j].squashed then
        loads[j].tag := loads[j].tag - tag;
      end;
    end;
  end;

  -- commit reference stores
  for i: 0..SB do
    if i < unwritten_count then
      if !unwritten[i].committed then
        if unwritten[i].tag <= tag then
          unwritten[i].committed := true;
          undefine unwritten[i].tag;
        else
          unwritten[i].tag := unwritten[i].tag - tag;
        end;
      end;
    end;
  end;

  -- commit buffer entries
  for i: sb_index do
    if i < buffer_count then
      if buffer[i].state = WAITING then
        if buffer[i].tag <= tag then
          buffer[i].state := COMMITTED;
          undefine buffer[i].tag;
        else
          buffer[i].tag := buffer[i].tag - tag;
        end;
      end;
    end;
  end;

  -- retire history entries
  kept := 0;
  for i: lh_index do
    if i < history_count then
      if history[i].tag > tag then
        history[kept].be := history[i].be;
        history[kept].tag := history[i].tag - tag;
        kept := kept + 1;
      end;
    end;
  end;
  for i: lh_index do
    if i >= kept then
      undefine history[i];
    end;
  end;
  history_count := kept;

  -- move the tag origin
  if pending_valid then
    pending_tag := pending_tag - tag;
  end;
  store_tag := store_tag - tag;
  last_valid := true;
  forget_retired();
end;
end;

-- Squash the oldest reported iteration

rule "squash"
  pending_valid
==>
var
  tag: tag_t;
  kept: 0..SB+1;
begin
  tag := pending_tag;
  pending_valid := false;
  undefine pending_tag;
  if tag <= 0 then
    error "squash names a committed tag";
  end;

  -- free waiting entries not older than the tag, always a suffix
  kept := 0;
  for i: sb_index do
    if i < buffer_count then
      if buffer[i].state = WAITING & buffer[i].tag >= tag then
        undefine buffer[i];
      else
        if i != kept then
          error "squashed entries are not a suffix of the queue";
        end;
        kept := kept + 1;
      end;
    end;
  end;
  buffer_count := kept;

  -- delete history entries
  kept := 0;
  for i: lh_index do
    if i < history_count then
      if history[i].tag < tag then
        history[kept] := history[i];
        kept := kept + 1;
      end;
    end;
  end;
  for i: lh_index do
    if i >= kept then
      undefine history[i];
    end;
  end;
  history_count := kept;

  -- drop squashed reference stores
  kept := 0;
  for i: 0..SB do
    if i < unwritten_count then
      if unwritten[i].committed | unwritten[i].tag < tag then
        unwritten[kept] := unwritten[i];
        kept := kept + 1;
      end;
    end;
  end;
  for i: 0..SB do
    if i >= kept then
      undefine unwritten[i];
    end;
  end;
  unwritten_count := kept;

  -- squash reference loads
  for j: load_id do
    if (loads[j].state = ISSUED | loads[j].state = RETURNED) & !loads[j].squashed then
      if loads[j].tag >= tag then
        if loads[j].state = RETURNED then
          free_load(j);
        else
          loads[j].squashed := true;
          undefine loads[j].tag;
          undefine loads[j].be;
          undefine loads[j].expect;
          undefine loads[j].stale;
        end;
      end;
    end;
  end;

  -- replay from the squashed iteration
  store_tag := tag;
  forget_retired();
end;

-- Receive a misspeculation report

rule "report"
  report_valid
==>
begin
  if report_tag <= 0 then
    error "report names a committed tag";
  end;
  if !pending_valid | report_tag < pending_tag then
    pending_valid := true;
    pending_tag := report_tag;
  end;
  report_valid := false;
  undefine report_tag;
end;

-- Drain the oldest committed entry

rule "drain"
  credits > 0
  & exists i: sb_index do i < buffer_count & buffer[i].state = COMMITTED end
==>
var
  message: drain_message;
  done: boolean;
begin
  done := false;
  for i: sb_index do
    if !done & i < buffer_count then
      if buffer[i].state = WAITING then
        error "committed entry behind a waiting one";
      end;
      if buffer[i].state = COMMITTED then
        done := true;
        buffer[i].state := DRAINING;
        message.be := buffer[i].be;
        message.data := buffer[i].data;
      end;
    end;
  end;
  if queue_count = QUEUE then
    error "drain arrives at a full queue";
  end;
  queue[queue_count] := message;
  queue_count := queue_count + 1;
  credits := credits - 1;
end;

-- Write one drain into the bank and check it against the reference order
procedure bank_write(message: drain_message);
begin
  if unwritten_count = 0 then
    error "bank write without a committed store";
  end;
  if !unwritten[0].committed then
    error "bank write of an uncommitted store";
  end;
  if unwritten[0].be != message.be | unwritten[0].data != message.data then
    error "bank write out of order, lost or duplicated";
  end;
  apply_word(memory, message.be, message.data);
  for i: 0..SB do
    if i + 1 < unwritten_count then
      unwritten[i] := unwritten[i + 1];
    end;
  end;
  undefine unwritten[unwritten_count - 1];
  unwritten_count := unwritten_count - 1;
end;

-- Grant the queue head

rule "grant"
  queue_count > 0 & !late_write_valid
==>
begin
  if FAULT = 2 then
    late_write_valid := true;
    late_write := queue[0];
  else
    bank_write(queue[0]);
  end;
  for i: queue_index do
    if i + 1 < queue_count then
      queue[i] := queue[i + 1];
    end;
  end;
  undefine queue[queue_count - 1];
  queue_count := queue_count - 1;
  if FAULT != 3 then
    credit_messages := credit_messages + 1;
  end;
  ack_messages := ack_messages + 1;
end;

rule "late bank write"
  late_write_valid
==>
begin
  bank_write(late_write);
  late_write_valid := false;
  undefine late_write;
end;

-- Receive a credit

rule "credit"
  credit_messages > 0
==>
begin
  credit_messages := credit_messages - 1;
  if credits = CREDITS then
    error "credit arrives at a full counter";
  end;
  credits := credits + 1;
end;

-- Receive an acknowledgment

rule "acknowledgment"
  ack_messages > 0
==>
begin
  ack_messages := ack_messages - 1;
  if buffer_count = 0 then
    error "acknowledgment without a draining entry";
  end;
  if buffer[0].state != DRAINING then
    error "acknowledgment without a draining entry";
  end;
  for i: sb_index do
    if i + 1 < buffer_count then
      buffer[i] := buffer[i + 1];
    end;
  end;
  undefine buffer[buffer_count - 1];
  buffer_count := buffer_count - 1;
end;

-- Return a load from the bank

rule "read"
  read_count > 0
==>
var
  message: read_message;
  value: word_t;
  id: load_id;
begin
  message := reads[0];
  for i: load_id do
    if i + 1 < read_count then
      reads[i] := reads[i + 1];
    end;
  end;
  undefine reads[read_count - 1];
  read_count := read_count - 1;
  id := message.id;
  if loads[id].state != ISSUED then
    error "data returns for a load that is not in flight";
  end;

  for k: byte_t do
    if message.mask[k] then
      value[k] := message.forward[k];
    else
      value[k] := memory[k];
    end;
  end;

  -- check every byte that no later older store has changed
  if loads[id].squashed then
    free_load(id);
    pack_loads();
  else
    for k: byte_t do
      if !loads[id].stale[k] & value[k] != loads[id].expect[k] then
        error "load returns data other than the youngest older store or memory";
      end;
    end;
    loads[id].state := RETURNED;
    undefine loads[id].expect;
  end;
end;

invariant "credits are conserved"
  FAULT = 3 | credits + queue_count + credit_messages = CREDITS;

invariant "every draining entry has one drain or acknowledgment in flight"
  ack_messages + queue_count
  = (buffer_count = 0 ? 0 : (buffer[0].state = DRAINING ? 1 : 0))
    + (buffer_count < 2 ? 0 : (buffer[1].state = DRAINING ? 1 : 0));

liveness "everything drains"
  buffer_count = 0 & queue_count = 0 & read_count = 0 & !report_valid & !pending_valid
  & credit_messages = 0 & ack_messages = 0 & !late_write_valid & unwritten_count = 0;
