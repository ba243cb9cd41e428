-- LSU tile pipeline

const
  -- 0 none, 1 released entry still takes part in the match of its release cycle,
  -- 2 grant without its credit, 3 select of the oldest match, 4 check without the input register load
  FAULT: 0;

  WINDOW: 2;
  BYTES: 2;
  PATTERNS: 3;
  -- loads enable both lanes (or lane 1 too with 2), stores lane 0 or both
  LOAD_PATTERNS: 1;
  STORE_PATTERNS: 2;
  SB: 2;
  LH: 2;
  QUEUE: 2;
  CREDITS: 1;
  -- 1 grants every queue head at once, 0 lets the bank hold it as other columns would
  IMMEDIATE_GRANT: 1;
  -- 1 presents a load only when no other load is between the input register and the macro read
  SPACED_LOADS: 1;

type
  -- Tags count from the last committed tag, which is always 0
  tag_t: -WINDOW..WINDOW;
  bound_t: -WINDOW..WINDOW+1;
  byte_t: 0..BYTES-1;
  bit_t: 0..1;
  mask_t: array [byte_t] of boolean;
  word_t: array [byte_t] of bit_t;

  slot_t: 0..SB-1;
  slot_count: 0..SB;
  lh_index: 0..LH-1;
  lh_count: 0..LH;
  queue_index: 0..QUEUE-1;
  queue_count_t: 0..QUEUE;

  slot_state: enum { FREE, WAITING, COMMITTED, DRAINING };

  slot_entry: record
    state: slot_state;
    be: mask_t;
    data: word_t;
    tag: tag_t;
  end;

  history_entry: record
    be: mask_t;
    tag: tag_t;
  end;

  -- A load in the pipeline carries its reference value while it is checked
  load_stage: record
    valid: boolean;
    tag: tag_t;
    be: mask_t;
    checked: boolean;
    expect: word_t;
    stale: mask_t;
  end;

  match_stage: record
    valid: boolean;
    hits: array [slot_t] of mask_t;
    tag: tag_t;
    checked: boolean;
    expect: word_t;
    stale: mask_t;
  end;

  select_stage: record
    valid: boolean;
    forward: word_t;
    mask: mask_t;
    checked: boolean;
    expect: word_t;
    stale: mask_t;
  end;

  store_stage: record
    valid: boolean;
    tag: tag_t;
    be: mask_t;
    data: word_t;
    expect_valid: boolean;
    expect_tag: tag_t;
  end;

  -- A report register with the report the reference expects
  report_stage: record
    valid: boolean;
    tag: tag_t;
    expect_valid: boolean;
    expect_tag: tag_t;
  end;

  control: record
    valid: boolean;
    tag: tag_t;
  end;

  drain_message: record
    valid: boolean;
    be: mask_t;
    data: word_t;
  end;

  ghost_load: record
    tag: tag_t;
    be: mask_t;
    stale: mask_t;
  end;

  ghost_store: record
    committed: boolean;
    tag: tag_t;
    be: mask_t;
    data: word_t;
  end;

var
  -- tile
  load_in: load_stage;
  store_in: store_stage;
  match: match_stage;
  select: select_stage;
  slots: array [slot_t] of slot_entry;
  head: slot_t;
  count: slot_count;
  history: array [lh_index] of history_entry;
  history_count: lh_count;
  hit: report_stage;
  report: report_stage;
  last_valid: boolean;
  credits: 0..CREDITS;
  drain: drain_message;
  credit_in: boolean;
  ack_in: boolean;

  -- top
  commit_reg: control;
  squash_reg: control;
  drain_in: drain_message;
  queue: array [queue_index] of drain_message;
  queue_count: queue_count_t;
  bank_write: drain_message;
  credit_pulse: boolean;
  ack_pulse: boolean;
  memory: word_t;

  -- controller
  store_tag: tag_t;
  pending: control;

  -- reference
  -- one more than the history, for a load presented in the cycle of a squash
  loads: array [0..LH] of ghost_load;
  load_count: 0..LH+1;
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

function slot_of(position: slot_count): slot_t;
begin
  return (head + position) % SB;
end;

-- Controller view: a report seen this cycle joins the pending squash
function pending_now(): control;
var result: control;
begin
  result := pending;
  if report.valid then
    if !result.valid | report.tag < result.tag then
      result.valid := true;
      result.tag := report.tag;
    end;
  end;
  return result;
end;

function pending_valid_now(): boolean;
var now: control;
begin
  now := pending_now();
  return now.valid;
end;

function pending_tag_now(): tag_t;
var now: control;
begin
  now := pending_now();
  return now.tag;
end;

-- Controller rules for a commit of tag presented this cycle
function commit_allowed(tag: tag_t): boolean;
var now: control;
begin
  now := pending_now();
  if now.valid & now.tag <= tag then
    return false;
  end;
  if store_tag < tag then
    return false;
  end;
  -- a report for a covered tag still on its way
  if store_in.expect_valid & store_in.expect_tag <= tag then
    return false;
  end;
  if hit.expect_valid & hit.expect_tag <= tag then
    return false;
  end;
  if load_in.valid & load_in.tag <= tag then
    return false;
  end;
  if match.valid & match.checked & match.tag <= tag then
    return false;
  end;
  return true;
end;

-- Loads that no commit or squash presented so far covers
function uncovered_loads(load_valid: boolean; load_tag: tag_t; commit_tag: tag_t; squash_tag: bound_t): 0..LH+1;
var total: 0..LH+1;
begin
  total := 0;
  for j: 0..LH do
    if j < load_count then
      if loads[j].tag > commit_tag & loads[j].tag < squash_tag then
        if !(commit_reg.valid & loads[j].tag <= commit_reg.tag) then
          total := total + 1;
        end;
      end;
    end;
  end;
  if load_valid & load_tag > commit_tag & load_tag < squash_tag then
    total := total + 1;
  end;
  return total;
end;

-- Slots that are surely free when a store presented now is written
function store_room(): boolean;
var used: -2..SB+1;
begin
  used := count;
  if ack_in then
    used := used - 1;
  end;
  if ack_pulse then
    used := used - 1;
  end;
  if store_in.valid & !(squash_reg.valid & store_in.tag >= squash_reg.tag) then
    used := used + 1;
  end;
  return used < SB;
end;

-- Reference value of a load presented now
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

-- Move the tag origin to a new last committed tag
procedure shift(var tag: tag_t; amount: tag_t);
begin
  if tag - amount < -WINDOW then
    error "tag falls out of the modelled window";
  end;
  tag := tag - amount;
end;

procedure undefine_load(var stage: load_stage);
begin
  undefine stage;
  stage.valid := false;
end;

startstate
begin
  undefine_load(load_in);
  undefine store_in;
  store_in.valid := false;
  store_in.expect_valid := false;
  undefine match;
  match.valid := false;
  undefine select;
  select.valid := false;
  for i: slot_t do
    undefine slots[i];
    slots[i].state := FREE;
  end;
  head := 0;
  count := 0;
  undefine history;
  history_count := 0;
  undefine hit;
  hit.valid := false;
  hit.expect_valid := false;
  undefine report;
  report.valid := false;
  report.expect_valid := false;
  last_valid := false;
  credits := CREDITS;
  undefine drain;
  drain.valid := false;
  credit_in := false;
  ack_in := false;

  undefine commit_reg;
  commit_reg.valid := false;
  undefine squash_reg;
  squash_reg.valid := false;
  undefine drain_in;
  drain_in.valid := false;
  undefine queue;
  queue_count := 0;
  undefine bank_write;
  bank_write.valid := false;
  credit_pulse := false;
  ack_pulse := false;
  for k: byte_t do
    memory[k] := 0;
  end;

  store_tag := 1;
  undefine pending;
  pending.valid := false;

  undefine loads;
  load_count := 0;
  undefine unwritten;
  unwritten_count := 0;
end;

-- One clock cycle: what the controller presents, and whether the bank grants the queue head

ruleset
  load_code: 0..WINDOW * LOAD_PATTERNS;
  store_code: 0..2 * STORE_PATTERNS * 2;
  commit_choice: 0..WINDOW;
  squash_choice: boolean;
  grant_choice: boolean
do
alias
  load_choice: (load_code + LOAD_PATTERNS - 1) / LOAD_PATTERNS;
  load_enables: (load_code = 0 ? 3 : 4 - LOAD_PATTERNS + (load_code - 1) % LOAD_PATTERNS);
  store_choice: (store_code + STORE_PATTERNS * 2 - 1) / (STORE_PATTERNS * 2);
  store_enables: (store_code = 0 ? 1 : (store_code - 1) % STORE_PATTERNS * 2 + 1);
  store_value: (store_code = 0 ? 0 : ((store_code - 1) / STORE_PATTERNS) % 2)
do
rule "cycle"
  -- the bank grants only a queued drain
  (!grant_choice | queue_count > 0)
  & (IMMEDIATE_GRANT = 0 | grant_choice = (queue_count > 0))

  -- one load at a time in the match, select and read stages
  & (load_choice = 0 | SPACED_LOADS = 0 | !(load_in.valid | match.valid | select.valid))

  -- tags stay after the commit presented last cycle
  & (load_choice = 0 | !commit_reg.valid | load_choice > commit_reg.tag)
  & (commit_choice = 0 | !commit_reg.valid | commit_choice > commit_reg.tag)

  -- stores in tag order, within the window, with room in the buffer
  & (store_choice = 0 | (store_tag + store_choice - 1 <= WINDOW & store_room()))

  -- squash only the oldest reported tag
  & (!squash_choice | pending_valid_now())

  -- commit rules
  & (commit_choice = 0 | commit_allowed(commit_choice))
  & (commit_choice = 0 | load_choice = 0 | load_choice > commit_choice)
  & uncovered_loads(load_choice != 0, load_choice,
                    (commit_choice = 0 ? -WINDOW : commit_choice),
                    (squash_choice ? pending_tag_now() : WINDOW + 1)) <= LH

==>
var
  next_slots: array [slot_t] of slot_entry;
  next_head: slot_t;
  next_count: slot_count;
  released: boolean;
  released_slot: slot_t;
  matching: boolean;
  slot: slot_t;
  forward: word_t;
  mask: mask_t;
  value: word_t;
  old_memory: word_t;
  store_kept: boolean;
  store_committed: boolean;
  load_kept: boolean;
  best_valid: boolean;
  best_tag: tag_t;
  kept: 0..SB+1;
  drained: boolean;
  searching: boolean;
  next_load_in: load_stage;
  next_store_in: store_stage;
  next_match: match_stage;
  next_select: select_stage;
  next_hit: report_stage;
  next_report: report_stage;
  next_drain: drain_message;
  next_history: array [lh_index] of history_entry;
  next_history_count: lh_count;
  squash_tag: tag_t;
  commit_tag: tag_t;
  store_squashed: boolean;
  presented_load: load_stage;
  presented_store: store_stage;
  now: control;
begin
  -- controller inputs presented this cycle
  store_squashed := false;
  undefine_load(presented_load);
  if load_choice != 0 then
    presented_load.valid := true;
    presented_load.tag := load_choice;
    presented_load.checked := true;
    for k: byte_t do
      presented_load.be[k] := lane_bit(load_enables, k);
      presented_load.stale[k] := false;
    end;
    presented_load.expect := reference_word(load_choice);
  end;
  undefine presented_store;
  presented_store.valid := false;
  if store_choice != 0 then
    store_tag := store_tag + store_choice - 1;
    presented_store.valid := true;
    presented_store.tag := store_tag;
    for k: byte_t do
      presented_store.be[k] := lane_bit(store_enables, k);
      if presented_store.be[k] then
        presented_store.data[k] := store_value;
      else
        undefine presented_store.data[k];
      end;
    end;
  end;
  now := pending_now();

  ------------------------------------------------------------ tile, this cycle

  -- release the oldest draining entry on an acknowledgment
  released := false;
  undefine released_slot;
  if ack_in then
    if count = 0 then
      error "acknowledgment without a draining entry";
    end;
    if slots[head].state != DRAINING then
      error "acknowledgment without a draining entry";
    end;
    released := true;
    released_slot := head;
  end;

  -- match the load in the input register against every entry
  undefine next_match;
  next_match.valid := false;
  if load_in.valid then
    next_match.valid := true;
    for i: slot_t do
      matching := slots[i].state != FREE
        & (slots[i].state != WAITING | slots[i].tag < load_in.tag);
      if released & i = released_slot & FAULT != 1 then
        matching := false;
      end;
      for k: byte_t do
        next_match.hits[i][k] := matching & slots[i].be[k];
      end;
    end;
    next_match.checked := load_in.checked;
    if load_in.checked then
      next_match.tag := load_in.tag;
      next_match.expect := load_in.expect;
      next_match.stale := load_in.stale;
    end;
  end;

  -- select the youngest matching entry per byte
  undefine next_select;
  next_select.valid := false;
  if match.valid then
    for k: byte_t do
      mask[k] := false;
      forward[k] := 0;
      for i: slot_t do
        if match.hits[i][k] then
          mask[k] := true;
        end;
      end;
      if mask[k] then
        slot := head;
        for p: slot_t do
          if match.hits[slot_of(p)][k] & (FAULT != 3 | !match.hits[slot][k]) then
            slot := slot_of(p);
          end;
        end;
        -- A squash can free an entry between the match and the select of a load that
        -- the same squash covers, so only loads that survive are held to this rule.
        if slots[slot].state = FREE then
          if match.checked then
            error "select reads an entry released after its match";
          end;
        else
          forward[k] := slots[slot].data[k];
        end;
      end;
    end;
    next_select.valid := true;
    next_select.forward := forward;
    next_select.mask := mask;
    next_select.checked := match.checked;
    if match.checked then
      next_select.expect := match.expect;
      next_select.stale := match.stale;
    end;
  end;

  -- macro read at the next edge returns the old data, then check the load
  old_memory := memory;
  if select.valid then
  if select.checked then
    for k: byte_t do
      value[k] := select.mask[k] ? select.forward[k] : old_memory[k];
      if !select.stale[k] & value[k] != select.expect[k] then
        error "load returns data other than the youngest older store or memory";
      end;
    end;
  end;
  end;

  -- misspeculation check of the store in the input register
  store_kept := store_in.valid & !(squash_reg.valid & store_in.tag >= squash_reg.tag);
  best_valid := false;
  undefine best_tag;
  if store_kept then
    for i: lh_index do
      if i < history_count then
        if !(squash_reg.valid & history[i].tag >= squash_reg.tag) then
          if history[i].tag > store_in.tag & overlap(history[i].be, store_in.be) then
            if !best_valid | history[i].tag < best_tag then
              best_valid := true;
              best_tag := history[i].tag;
            end;
          end;
        end;
      end;
    end;
    if load_in.valid & !(squash_reg.valid & load_in.tag >= squash_reg.tag) & FAULT != 4 then
      if load_in.tag > store_in.tag & overlap(load_in.be, store_in.be) then
        if !best_valid | load_in.tag < best_tag then
          best_valid := true;
          best_tag := load_in.tag;
        end;
      end;
    end;
  end;
  undefine next_hit;
  next_hit.valid := best_valid;
  if best_valid then
    next_hit.tag := best_tag;
  end;
  next_hit.expect_valid := store_in.expect_valid;
  if store_in.expect_valid then
    next_hit.expect_tag := store_in.expect_tag;
  end;
  next_report := hit;

  -- check the report against the reference
  if report.valid != report.expect_valid then
    error "misspeculation report differs from the reference";
  end;
  if report.valid then
    if report.tag != report.expect_tag then
      error "misspeculation report names another load";
    end;
    if report.tag <= 0 then
      error "report names a committed tag";
    end;
  end;

  -- history: delete, retire, then enter the load
  next_history_count := 0;
  undefine next_history;
  for i: lh_index do
    if i < history_count then
      if !(squash_reg.valid & history[i].tag >= squash_reg.tag)
         & !(commit_reg.valid & history[i].tag <= commit_reg.tag) then
        next_history[next_history_count] := history[i];
        next_history_count := next_history_count + 1;
      end;
    end;
  end;
  load_kept := load_in.valid & !(squash_reg.valid & load_in.tag >= squash_reg.tag);
  if load_kept then
    if next_history_count = LH then
      error "load finds the history full";
    end;
    next_history[next_history_count].be := load_in.be;
    next_history[next_history_count].tag := load_in.tag;
    next_history_count := next_history_count + 1;
  end;

  -- buffer: release, squash, commit
  next_slots := slots;
  next_head := head;
  next_count := count;
  if released then
    undefine next_slots[head];
    next_slots[head].state := FREE;
    next_head := (head + 1) % SB;
    next_count := count - 1;
  end;
  if squash_reg.valid then
    kept := 0;
    for p: slot_t do
      if p < next_count then
        slot := (next_head + p) % SB;
        if next_slots[slot].state = WAITING & next_slots[slot].tag >= squash_reg.tag then
          undefine next_slots[slot];
          next_slots[slot].state := FREE;
        else
          if p != kept then
            error "squashed entries are not a suffix of the queue";
          end;
          kept := kept + 1;
        end;
      end;
    end;
    next_count := kept;
  end;
  if commit_reg.valid then
    for i: slot_t do
      if next_slots[i].state = WAITING & next_slots[i].tag <= commit_reg.tag then
        next_slots[i].state := COMMITTED;
        undefine next_slots[i].tag;
      end;
    end;
  end;

  -- drain the oldest committed entry
  searching := credits > 0;
  undefine next_drain;
  next_drain.valid := false;
  if searching then
    for p: slot_t do
      if searching & p < count then
        slot := slot_of(p);
        -- nothing behind a waiting entry is committed
        if slots[slot].state = WAITING then
          searching := false;
        end;
        if slots[slot].state = COMMITTED then
          searching := false;
          next_slots[slot].state := DRAINING;
          next_drain.valid := true;
          next_drain.be := slots[slot].be;
          next_drain.data := slots[slot].data;
        end;
      end;
    end;
  end;
  drained := next_drain.valid;

  -- write the store at the tail
  if store_kept then
    if next_count = SB then
      error "store dropped on a full buffer";
    end;
    store_committed := (last_valid & store_in.tag <= 0)
      | (commit_reg.valid & store_in.tag <= commit_reg.tag);
    slot := (next_head + next_count) % SB;
    next_slots[slot].be := store_in.be;
    next_slots[slot].data := store_in.data;
    if store_committed then
      next_slots[slot].state := COMMITTED;
      undefine next_slots[slot].tag;
    else
      next_slots[slot].state := WAITING;
      next_slots[slot].tag := store_in.tag;
    end;
    next_count := next_count + 1;
  end;
  if next_count = 0 then
    next_head := 0;
  end;

  ------------------------------------------------------------ top, this cycle

  -- macro write at the next edge, then the acknowledgment
  if bank_write.valid then
    if unwritten_count = 0 then
      error "bank write without a committed store";
    end;
    if !unwritten[0].committed then
      error "bank write of an uncommitted store";
    end;
    if unwritten[0].be != bank_write.be | unwritten[0].data != bank_write.data then
      error "bank write out of order, lost or duplicated";
    end;
    apply_word(memory, bank_write.be, bank_write.data);
    for i: 0..SB do
      if i + 1 < unwritten_count then
        unwritten[i] := unwritten[i + 1];
      end;
    end;
    undefine unwritten[unwritten_count - 1];
    unwritten_count := unwritten_count - 1;
  end;
  ack_in := ack_pulse;
  ack_pulse := bank_write.valid;

  -- credits back into the counter
  if credit_in & credits - (drained ? 1 : 0) = CREDITS then
    error "credit arrives at a full counter";
  end;
  credits := credits - (drained ? 1 : 0) + (credit_in ? 1 : 0);
  credit_in := credit_pulse;

  -- grant the queue head into the bank write register
  undefine bank_write;
  bank_write.valid := false;
  credit_pulse := false;
  if grant_choice then
    bank_write := queue[0];
    credit_pulse := FAULT != 2;
    for i: queue_index do
      if i + 1 < queue_count then
        queue[i] := queue[i + 1];
      end;
    end;
    undefine queue[queue_count - 1];
    queue_count := queue_count - 1;
  end;
  if drain_in.valid then
    if queue_count = QUEUE then
      error "drain arrives at a full queue";
    end;
    queue[queue_count] := drain_in;
    queue_count := queue_count + 1;
  end;
  drain_in := drain;
  drain := next_drain;

  ------------------------------------------------------------ reference

  -- the commit acting now retires loads and commits stores in the reference
  if commit_reg.valid then
    kept := 0;
    for j: 0..LH do
      if j < load_count then
        if loads[j].tag <= commit_reg.tag then
          if overlap(loads[j].stale, loads[j].be) then
            error "committed load read data that an older store changed later";
          end;
        else
          loads[kept] := loads[j];
          kept := kept + 1;
        end;
      end;
    end;
    for j: 0..LH do
      if j >= kept then
        undefine loads[j];
      end;
    end;
    load_count := kept;
    for i: 0..SB do
      if i < unwritten_count then
        if !unwritten[i].committed & unwritten[i].tag <= commit_reg.tag then
          unwritten[i].committed := true;
          undefine unwritten[i].tag;
        end;
      end;
    end;
  end;

  -- stores presented now make younger loads stale
  if presented_store.valid then
    for k: byte_t do
      if presented_store.be[k] then
        for j: 0..LH do
          if j < load_count then
            if loads[j].tag > presented_store.tag then
              loads[j].stale[k] := true;
            end;
          end;
        end;
        if presented_load.valid & presented_load.tag > presented_store.tag then
          presented_load.stale[k] := true;
        end;
        if next_match.valid & next_match.checked then
          if next_match.tag > presented_store.tag then
            next_match.stale[k] := true;
          end;
        end;
        if next_select.valid & next_select.checked then
          if match.tag > presented_store.tag then
            next_select.stale[k] := true;
          end;
        end;
      end;
    end;
    if (last_valid & presented_store.tag <= 0)
       | (commit_reg.valid & presented_store.tag <= commit_reg.tag) then
      unwritten[unwritten_count].committed := true;
      undefine unwritten[unwritten_count].tag;
    else
      unwritten[unwritten_count].committed := false;
      unwritten[unwritten_count].tag := presented_store.tag;
    end;
    unwritten[unwritten_count].be := presented_store.be;
    unwritten[unwritten_count].data := presented_store.data;
    unwritten_count := unwritten_count + 1;
  end;
  if presented_load.valid then
    loads[load_count].tag := presented_load.tag;
    loads[load_count].be := presented_load.be;
    loads[load_count].stale := presented_load.stale;
    load_count := load_count + 1;
  end;

  -- a squash presented now removes covered loads and stores from the reference
  if squash_choice then
    squash_tag := now.tag;
    if squash_tag <= 0 then
      error "squash names a committed tag";
    end;
    kept := 0;
    for j: 0..LH do
      if j < load_count then
        if loads[j].tag < squash_tag then
          loads[kept] := loads[j];
          kept := kept + 1;
        end;
      end;
    end;
    for j: 0..LH do
      if j >= kept then
        undefine loads[j];
      end;
    end;
    load_count := kept;
    kept := 0;
    for i: 0..SB do
      if i < unwritten_count then
        if unwritten[i].committed | unwritten[i].tag < squash_tag then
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
    if presented_load.valid & presented_load.tag >= squash_tag then
      presented_load.checked := false;
    end;
    if next_match.valid & next_match.checked & next_match.tag >= squash_tag then
      next_match.checked := false;
    end;
    if next_select.valid & next_select.checked then
      if match.tag >= squash_tag then
        next_select.checked := false;
      end;
    end;
    if presented_store.valid & presented_store.tag >= squash_tag then
      store_squashed := true;
    end;
  end;

  -- expected report of the store presented now, against the loads checked next cycle
  next_store_in := presented_store;
  next_store_in.expect_valid := false;
  undefine next_store_in.expect_tag;
  if presented_store.valid & !store_squashed then
    for j: 0..LH do
      if j < load_count then
        if loads[j].tag > presented_store.tag & overlap(loads[j].be, presented_store.be) then
          if !next_store_in.expect_valid | loads[j].tag < next_store_in.expect_tag then
            next_store_in.expect_valid := true;
            next_store_in.expect_tag := loads[j].tag;
          end;
        end;
      end;
    end;
  end;
  if !presented_store.valid then
    undefine next_store_in;
    next_store_in.valid := false;
    next_store_in.expect_valid := false;
  end;
  next_load_in := presented_load;
  if next_load_in.valid & !next_load_in.checked then
    undefine next_load_in.expect;
    undefine next_load_in.stale;
  end;

  ------------------------------------------------------------ edge

  load_in := next_load_in;
  store_in := next_store_in;
  match := next_match;
  if match.valid then
    if !match.checked then
      undefine match.expect;
      undefine match.stale;
    end;
  end;
  select := next_select;
  if select.valid & !select.checked then
    undefine select.expect;
    undefine select.stale;
  end;
  if !select.valid then
    undefine select;
    select.valid := false;
  end;
  slots := next_slots;
  head := next_head;
  count := next_count;
  history := next_history;
  history_count := next_history_count;
  hit := next_hit;
  report := next_report;
  commit_tag := (commit_reg.valid ? commit_reg.tag : 0);
  commit_reg.valid := commit_choice != 0;
  if commit_choice != 0 then
    commit_reg.tag := commit_choice;
  else
    undefine commit_reg.tag;
  end;
  squash_reg.valid := squash_choice;
  if squash_choice then
    squash_reg.tag := now.tag;
    undefine pending;
    pending.valid := false;
    store_tag := now.tag;
  else
    undefine squash_reg.tag;
    pending := now;
  end;

  -- move every tag to the new origin when a commit acted this cycle
  if commit_tag != 0 then
    last_valid := true;
    if load_in.valid then
      shift(load_in.tag, commit_tag);
    end;
    if store_in.valid then
      shift(store_in.tag, commit_tag);
    end;
    if store_in.expect_valid then
      shift(store_in.expect_tag, commit_tag);
    end;
    if match.valid & match.checked then
      shift(match.tag, commit_tag);
    end;
    for i: slot_t do
      if slots[i].state = WAITING then
        shift(slots[i].tag, commit_tag);
      end;
    end;
    for i: lh_index do
      if i < history_count then
        shift(history[i].tag, commit_tag);
      end;
    end;
    if hit.valid then
      shift(hit.tag, commit_tag);
    end;
    if hit.expect_valid then
      shift(hit.expect_tag, commit_tag);
    end;
    if report.valid then
      shift(report.tag, commit_tag);
    end;
    if report.expect_valid then
      shift(report.expect_tag, commit_tag);
    end;
    if commit_reg.valid then
      shift(commit_reg.tag, commit_tag);
    end;
    if squash_reg.valid then
      shift(squash_reg.tag, commit_tag);
    end;
    if pending.valid then
      shift(pending.tag, commit_tag);
    end;
    shift(store_tag, commit_tag);
    for j: 0..LH do
      if j < load_count then
        shift(loads[j].tag, commit_tag);
      end;
    end;
    for i: 0..SB do
      if i < unwritten_count then
        if !unwritten[i].committed then
          shift(unwritten[i].tag, commit_tag);
        end;
      end;
    end;
  end;
end;
end;
end;

invariant "credits are conserved"
  FAULT = 2 | credits + (drain.valid ? 1 : 0) + (drain_in.valid ? 1 : 0) + queue_count
  + (credit_pulse ? 1 : 0) + (credit_in ? 1 : 0) = CREDITS;

-- A committed entry with nothing in flight always has a credit to drain with
invariant "a committed entry can always drain"
  (exists i: slot_t do slots[i].state = COMMITTED end
   & !drain.valid & !drain_in.valid & queue_count = 0 & !bank_write.valid
   & !credit_pulse & !credit_in)
  -> credits > 0;
