-- one rule firing is one clock cycle, design values in parentheses
const
  STREAMS: 2;        -- (4)
  ENTRIES: 4;        -- (32) WINDOW_DEPTH
  BANKS: 2;          -- (8)
  SLOTS: 2;          -- (32) reorder-buffer slots per stream
  LATENCY: 1;        -- (1 to 8) scratchpad cycles from request to completion
  INPUTS: (BANKS + 1) * (BANKS + 1);   -- (BANKS + 1) ^ STREAMS
  REFUSAL_BOUND: 6;

  -- streams below this one offer only bank 0, and their completions are dropped at the
  -- crossbar so that their reorder buffers never fill, as with 32 slots in the design
  COLLIDING: 0;

  -- switches for the naive rules, each of which must fail
  ROTATE: true;               -- false shares ins_ready lowest stream first
  ADVANCE_WHEN_FULL: false;   -- true also moves the pointer when no entry is free
  CLEAR_NEW_ROWS: false;      -- true lets a column clear reach rows written in the same cycle

type
  stream_t: 0 .. STREAMS - 1;
  entry_t: 0 .. ENTRIES - 1;
  bank_t: 0 .. BANKS - 1;
  slot_t: 0 .. SLOTS - 1;
  free_t: 0 .. ENTRIES;
  stage_t: 0 .. LATENCY - 1;

  entry_state_t: record
    valid: boolean;
    stream: stream_t;
    bank: bank_t;
    slot: slot_t;
    ahead: 0 .. ENTRIES - 1;     -- older valid entries on the same bank, kept apart from the age matrix
  end;

  tag_t: record
    valid: boolean;
    stream: stream_t;
    slot: slot_t;
  end;

  grant_t: record
    valid: boolean;
    entry: entry_t;
    stream: stream_t;
    slot: slot_t;
  end;

  reorder_t: record
    head: slot_t;
    used: 0 .. SLOTS;
    done: array [slot_t] of boolean;
  end;

  port_t: record
    valid: boolean;
    bank: bank_t;
  end;

var
  entry: array [entry_t] of entry_state_t;
  age: array [entry_t] of array [entry_t] of boolean;
  granted: array [bank_t] of grant_t;
  request: array [bank_t] of tag_t;
  returning: array [stage_t] of array [bank_t] of tag_t;
  completion: array [bank_t] of tag_t;
  reorder: array [stream_t] of reorder_t;
  port: array [stream_t] of port_t;
  ins_ready: array [stream_t] of boolean;
  pointer: stream_t;
  watched: stream_t;
  refused: 0 .. REFUSAL_BOUND;
  passed_over: 0 .. STREAMS;

function digit(input: 0 .. INPUTS - 1; s: stream_t): 0 .. BANKS;
var value: 0 .. INPUTS - 1;
begin
  value := input;
  for k := 0 to STREAMS - 1 do
    if k < s then
      value := value / (BANKS + 1);
    end;
  end;
  return value % (BANKS + 1);
end;

procedure clear_tag(var tag: tag_t);
begin
  undefine tag;
  tag.valid := false;
end;

-- the bounds are kept for one stream, chosen at the start, to avoid one counter per stream
ruleset w: stream_t do startstate
begin
  watched := w;
  refused := 0;
  passed_over := 0;
  for e: entry_t do
    undefine entry[e];
    entry[e].valid := false;
  end;
  undefine age;
  for b: bank_t do
    undefine granted[b];
    granted[b].valid := false;
    clear_tag(request[b]);
    clear_tag(completion[b]);
    for k: stage_t do
      clear_tag(returning[k][b]);
    end;
  end;
  for s: stream_t do
    undefine reorder[s];
    reorder[s].head := 0;
    reorder[s].used := 0;
    undefine port[s];
    port[s].valid := false;
    ins_ready[s] := true;
  end;
  pointer := 0;
end end;

ruleset input: 0 .. INPUTS - 1 do
  rule "cycle"
    forall s: stream_t do
      ((port[s].valid & !ins_ready[s]) -> digit(input, s) = 0)
      & (s < COLLIDING -> digit(input, s) <= 1)
    end
  ==>
  var
    was_valid: array [entry_t] of boolean;
    grant: array [entry_t] of boolean;
    taken: array [entry_t] of boolean;
    admitted: array [stream_t] of boolean;
    used_before: array [stream_t] of 0 .. SLOTS;
    bank_granted: array [bank_t] of boolean;
    new_entry: entry_t;
    found: boolean;
    slot: slot_t;
    ahead: 0 .. ENTRIES;
    free: free_t;
    free_slots: array [stream_t] of 0 .. SLOTS;
    waiting: boolean;
    stage: stage_t;
  begin
    for e: entry_t do
      was_valid[e] := entry[e].valid;
      taken[e] := false;
    end;
    for s: stream_t do
      used_before[s] := reorder[s].used;
      admitted[s] := false;
    end;

    -- match and grant on the registered valid bits
    for b: bank_t do
      bank_granted[b] := false;
    end;
    for e: entry_t do
      grant[e] := false;
      if was_valid[e] then
        grant[e] := true;
        for j: entry_t do
          if j != e then
            if was_valid[j] then
              if age[e][j] then
                grant[e] := false;
              end;
            end;
          end;
        end;
        if grant[e] then
          assert !bank_granted[entry[e].bank] "two grants on one bank";
          assert entry[e].ahead = 0 "grant passes an older entry on its bank";
          bank_granted[entry[e].bank] := true;
        end;
      end;
    end;
    for e: entry_t do
      if was_valid[e] then
        assert entry[e].ahead = 0 -> grant[e] "oldest entry on a bank not granted";
      end;
    end;

    -- reorder buffers retire on the registered done bits
    for s: stream_t do
      while reorder[s].used > 0 & reorder[s].done[reorder[s].head] do
        undefine reorder[s].done[reorder[s].head];
        reorder[s].head := (reorder[s].head + 1) % SLOTS;
        reorder[s].used := reorder[s].used - 1;
      end;
    end;

    -- registered completions mark their slots done
    for b: bank_t do
      if completion[b].valid then
        assert (completion[b].slot + SLOTS - reorder[completion[b].stream].head) % SLOTS
               < reorder[completion[b].stream].used
               "completion for a slot that is not allocated";
        assert !reorder[completion[b].stream].done[completion[b].slot] "second completion for one tag";
        reorder[completion[b].stream].done[completion[b].slot] := true;
      end;
    end;

    -- scratchpad pipeline and completion registers
    for b: bank_t do
      completion[b] := returning[LATENCY - 1][b];
      stage := LATENCY - 1;
      while stage > 0 do
        returning[stage][b] := returning[stage - 1][b];
        stage := stage - 1;
      end;
      returning[0][b] := request[b];
    end;

    -- read crossbar into the bank port registers, from the old contents
    for b: bank_t do
      if granted[b].valid then
        assert entry[granted[b].entry].stream = granted[b].stream
               & entry[granted[b].entry].slot = granted[b].slot
               "crossbar reads an entry that was overwritten";
        if granted[b].stream >= COLLIDING then
          request[b].valid := true;
          request[b].stream := granted[b].stream;
          request[b].slot := granted[b].slot;
        else
          clear_tag(request[b]);
        end;
      else
        clear_tag(request[b]);
      end;
    end;

    -- grant register and release
    for b: bank_t do
      undefine granted[b];
      granted[b].valid := false;
    end;
    for e: entry_t do
      if grant[e] then
        granted[entry[e].bank].valid := true;
        granted[entry[e].bank].entry := e;
        granted[entry[e].bank].stream := entry[e].stream;
        granted[entry[e].bank].slot := entry[e].slot;
        for j: entry_t do
          if j != e & was_valid[j] & !grant[j] then
            if entry[j].bank = entry[e].bank then
              entry[j].ahead := entry[j].ahead - 1;
            end;
          end;
        end;
        entry[e].valid := false;
        undefine age[e];
        for i: entry_t do
          undefine age[i][e];
        end;
      end;
    end;

    -- admission, lower stream first, into the lowest entries free at the start of the cycle
    for s: stream_t do
      if port[s].valid & ins_ready[s] then
        found := false;
        for e: entry_t do
          if !found & !was_valid[e] & !taken[e] then
            found := true;
            new_entry := e;
          end;
        end;
        assert found "ins_ready promised an entry that is not free";
        assert used_before[s] < SLOTS "ins_ready promised a slot that is not free";
        assert !entry[new_entry].valid "admission overwrites a valid entry";
        slot := (reorder[s].head + reorder[s].used) % SLOTS;
        assert isundefined(reorder[s].done[slot]) "slot allocated twice";

        -- row bits of entries released in this cycle stay undefined, so any use of them fails
        ahead := 0;
        for j: entry_t do
          if j != new_entry & entry[j].valid then
            if entry[j].bank = port[s].bank then
              age[new_entry][j] := true;
              ahead := ahead + 1;
            else
              age[new_entry][j] := false;
            end;
          end;
        end;
        -- the column clear must skip rows written in the same cycle, or the younger of
        -- two elements admitted together on one bank loses its bit for the older
        for i: entry_t do
          if i != new_entry & entry[i].valid then
            age[i][new_entry] := false;
          end;
        end;
        if CLEAR_NEW_ROWS then
          for i: entry_t do
            if i != new_entry & taken[i] then
              age[new_entry][i] := false;
            end;
          end;
        end;

        entry[new_entry].valid := true;
        entry[new_entry].stream := s;
        entry[new_entry].bank := port[s].bank;
        entry[new_entry].slot := slot;
        entry[new_entry].ahead := ahead;
        taken[new_entry] := true;
        if s >= COLLIDING then
          reorder[s].done[slot] := false;
          reorder[s].used := reorder[s].used + 1;
        end;
        admitted[s] := true;
      end;
    end;

    -- contents of idle entries are dead once the crossbar has read them
    for e: entry_t do
      if !entry[e].valid & !grant[e] then
        undefine entry[e];
        entry[e].valid := false;
      end;
    end;

    -- ins_ready for the next cycle, without this cycle's releases and retirements
    free := 0;
    for e: entry_t do
      if !was_valid[e] & !taken[e] then
        free := free + 1;
      end;
    end;
    for s: stream_t do
      free_slots[s] := SLOTS - used_before[s];
      if admitted[s] & s >= COLLIDING then
        free_slots[s] := free_slots[s] - 1;
      end;
    end;
    for s: stream_t do
      waiting := port[s].valid & !admitted[s] & free_slots[s] > 0;
      if free >= STREAMS then
        ins_ready[s] := free_slots[s] > 0;
      elsif ROTATE then
        ins_ready[s] := free_slots[s] > 0 & (s + STREAMS - pointer) % STREAMS < free;
      else
        ins_ready[s] := free_slots[s] > 0 & s < free;
      end;
      if s = watched then
        if free >= 1 & free < STREAMS & waiting & !ins_ready[s] then
          if passed_over < STREAMS then
            passed_over := passed_over + 1;
          end;
        elsif ins_ready[s] then
          passed_over := 0;
        end;
      end;
    end;
    if free < STREAMS & (free > 0 | ADVANCE_WHEN_FULL) then
      pointer := (pointer + 1) % STREAMS;
    end;

    -- refusals of a waiting element while its stream has a free slot
    if port[watched].valid & !admitted[watched] then
      if used_before[watched] < SLOTS then
        assert refused + 1 < REFUSAL_BOUND "element refused too long";
        refused := refused + 1;
      end;
    else
      refused := 0;
    end;

    -- steering reloads an empty or accepted port register
    for s: stream_t do
      if !port[s].valid | admitted[s] then
        if digit(input, s) = 0 then
          undefine port[s];
          port[s].valid := false;
        else
          port[s].valid := true;
          port[s].bank := digit(input, s) - 1;
        end;
      end;
    end;
  end;
end;

function places(s: stream_t; k: slot_t): 0 .. ENTRIES + BANKS * (LATENCY + 3);
var n: 0 .. ENTRIES + BANKS * (LATENCY + 3);
begin
  n := 0;
  for e: entry_t do
    if entry[e].valid & entry[e].stream = s & entry[e].slot = k then
      n := n + 1;
    end;
  end;
  for b: bank_t do
    if granted[b].valid & granted[b].stream = s & granted[b].slot = k then
      n := n + 1;
    end;
    if request[b].valid & request[b].stream = s & request[b].slot = k then
      n := n + 1;
    end;
    for j: stage_t do
      if returning[j][b].valid & returning[j][b].stream = s & returning[j][b].slot = k then
        n := n + 1;
      end;
    end;
    if completion[b].valid & completion[b].stream = s & completion[b].slot = k then
      n := n + 1;
    end;
  end;
  return n;
end;

-- a granted entry is counted once, in the grant register
invariant "every outstanding tag is in flight exactly once"
  forall s: stream_t do forall k: slot_t do
    s >= COLLIDING ->
      places(s, k) = (!isundefined(reorder[s].done[k]) & !reorder[s].done[k] ? 1 : 0)
  end end;

invariant "stream passed over by the rotation"
  ROTATE -> passed_over < STREAMS;
