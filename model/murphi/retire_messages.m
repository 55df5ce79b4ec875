-- design values in parentheses
const
  STREAMS: 1;        -- (4)
  TILES: 2;          -- (8)
  CREDIT: 2;         -- (32) elements per stream and tile handed out and not merged
  COUNT_MOD: 4;      -- (64) cnt_retired modulus, twice the credit
  COMMANDS: 2;       -- (8) commands a stream holds until fully reported
  MAX_ELEMENTS: 3;   -- (128)
  GROUP: 2;          -- (8) elements per address-generator group
  GROUPS: 2;         -- (2) groups in the pending buffer
  SLOTS: 2;          -- (32) reorder-buffer slots per stream in a tile

  -- switches for the naive rules, each of which must fail
  USE_CREDIT: true;
  SKIP_PORT_ELEMENT: true;

type
  stream_t: 0 .. STREAMS - 1;
  tile_t: 0 .. TILES - 1;
  command_t: 0 .. COMMANDS - 1;
  held_t: 0 .. COMMANDS;
  index_t: 0 .. MAX_ELEMENTS - 1;
  length_t: 0 .. MAX_ELEMENTS;
  count_t: 0 .. COUNT_MOD - 1;
  credit_t: 0 .. COMMANDS * MAX_ELEMENTS;

  status_t: enum { FRESH, BUFFERED, ON_PORT, ISSUED, DONE, RETIRED, MERGED };

  -- the retire unit keeps only the low bits of base and stride
  descriptor_t: record
    base: tile_t;
    stride: tile_t;
    length: 1 .. MAX_ELEMENTS;
  end;

  stream_state_t: record
    held: held_t;
    command: array [command_t] of descriptor_t;
    element: array [command_t] of array [index_t] of status_t;

    generate_command: held_t;
    generate_index: length_t;

    -- cnt_retired and its capture at the top are kept relative to the retire unit's
    -- merged count, which is therefore always 0 here and is left out
    credit: array [tile_t] of credit_t;
    retired: array [tile_t] of count_t;
    captured: array [tile_t] of count_t;

    pointer: length_t;
    collected: length_t;
    out_valid: boolean;
    out_count: length_t;
    out_last: boolean;

    reported: length_t;
    ordered: array [command_t] of 1 .. MAX_ELEMENTS;
  end;

var
  stream: array [stream_t] of stream_state_t;

-- element states in order

function rank(x: status_t): 0 .. 6;
begin
  switch x
    case FRESH: return 0;
    case BUFFERED: return 1;
    case ON_PORT: return 2;
    case ISSUED: return 3;
    case DONE: return 4;
    case RETIRED: return 5;
  else
    return 6;
  end;
end;

function between(x: status_t; first: status_t; last: status_t): boolean;
begin
  return rank(x) >= rank(first) & rank(x) <= rank(last);
end;

function tile_of(s: stream_t; c: command_t; i: index_t): tile_t;
begin
  return (stream[s].command[c].base + i * stream[s].command[c].stride) % TILES;
end;

function in_command(s: stream_t; c: command_t; i: index_t): boolean;
begin
  return !isundefined(stream[s].command[c].length) & i < stream[s].command[c].length;
end;

-- oldest element of a tile within a range of states, as command * MAX_ELEMENTS + index
const NONE: COMMANDS * MAX_ELEMENTS;
type position_t: 0 .. COMMANDS * MAX_ELEMENTS;

function oldest(s: stream_t; t: tile_t; first: status_t; last: status_t): position_t;
begin
  for c := 0 to COMMANDS - 1 do
    if c < stream[s].held then
      for i := 0 to MAX_ELEMENTS - 1 do
        if in_command(s, c, i) then
          if tile_of(s, c, i) = t & between(stream[s].element[c][i], first, last) then
            return c * MAX_ELEMENTS + i;
          end;
        end;
      end;
    end;
  end;
  return NONE;
end;

function number_with(s: stream_t; t: tile_t; first: status_t; last: status_t): credit_t;
var n: credit_t;
begin
  n := 0;
  for c := 0 to COMMANDS - 1 do
    if c < stream[s].held then
      for i := 0 to MAX_ELEMENTS - 1 do
        if in_command(s, c, i) then
          if tile_of(s, c, i) = t & between(stream[s].element[c][i], first, last) then
            n := n + 1;
          end;
        end;
      end;
    end;
  end;
  return n;
end;

function groups_held(s: stream_t): 0 .. COMMANDS * MAX_ELEMENTS;
var n: 0 .. COMMANDS * MAX_ELEMENTS; occupied: boolean;
begin
  n := 0;
  for c := 0 to COMMANDS - 1 do
    if c < stream[s].held then
      for g := 0 to (MAX_ELEMENTS + GROUP - 1) / GROUP - 1 do
        occupied := false;
        for i := g * GROUP to g * GROUP + GROUP - 1 do
          if i < MAX_ELEMENTS then
            if in_command(s, c, i) then
              if stream[s].element[c][i] = BUFFERED | stream[s].element[c][i] = ON_PORT then
                occupied := true;
              end;
            end;
          end;
        end;
        if occupied then
          n := n + 1;
        end;
      end;
    end;
  end;
  return n;
end;

-- the retire unit merges into the command after the one whose completing transfer waits
function merge_command(s: stream_t): 0 .. 1;
begin
  if stream[s].out_valid & stream[s].out_last then
    return 1;
  end;
  return 0;
end;

procedure hand_out(s: stream_t; t: tile_t; candidate: position_t);
var c: command_t; i: index_t;
begin
  c := candidate / MAX_ELEMENTS;
  i := candidate % MAX_ELEMENTS;
  assert stream[s].element[c][i] = BUFFERED "element handed out twice";
  stream[s].element[c][i] := ON_PORT;
  stream[s].credit[t] := stream[s].credit[t] + 1;
end;

procedure admit(s: stream_t; t: tile_t; position: position_t);
var c: command_t; i: index_t;
begin
  c := position / MAX_ELEMENTS;
  i := position % MAX_ELEMENTS;
  assert oldest(s, t, FRESH, ON_PORT) = position "tile admits out of stream order";
  stream[s].element[c][i] := ISSUED;
end;

function can_hand_out(s: stream_t; t: tile_t): boolean;
begin
  return !USE_CREDIT | stream[s].credit[t] < CREDIT;
end;

startstate
begin
  for s: stream_t do
    undefine stream[s];
    stream[s].held := 0;
    stream[s].generate_command := 0;
    stream[s].pointer := 0;
    stream[s].collected := 0;
    stream[s].out_valid := false;
    stream[s].reported := 0;
    for t: tile_t do
      stream[s].credit[t] := 0;
      stream[s].retired[t] := 0;
      stream[s].captured[t] := 0;
    end;
  end;
end;

ruleset s: stream_t do

  -- command link
  ruleset base: tile_t; stride: tile_t; length: 1 .. MAX_ELEMENTS do
    rule "take command"
      stream[s].held < COMMANDS
    ==>
    var c: command_t;
    begin
      c := stream[s].held;
      stream[s].command[c].base := base;
      stream[s].command[c].stride := stride;
      stream[s].command[c].length := length;
      for i := 0 to MAX_ELEMENTS - 1 do
        if i < length then
          stream[s].element[c][i] := FRESH;
        end;
      end;
      stream[s].ordered[c] := length;
      if stream[s].generate_command = stream[s].held then
        stream[s].generate_index := 0;
      end;
      stream[s].held := stream[s].held + 1;
    end;
  end;

  -- address generator
  rule "generate group"
    stream[s].generate_command < stream[s].held & groups_held(s) < GROUPS
  ==>
  var c: command_t;
  begin
    c := stream[s].generate_command;
    for i := 0 to MAX_ELEMENTS - 1 do
      if i >= stream[s].generate_index & i < stream[s].generate_index + GROUP & i < stream[s].command[c].length then
        assert stream[s].element[c][i] = FRESH "element generated twice";
        stream[s].element[c][i] := BUFFERED;
      end;
    end;
    if stream[s].generate_index + GROUP >= stream[s].command[c].length then
      stream[s].generate_command := stream[s].generate_command + 1;
      if stream[s].generate_command < stream[s].held then
        stream[s].generate_index := 0;
      else
        undefine stream[s].generate_index;
      end;
    else
      stream[s].generate_index := stream[s].generate_index + GROUP;
    end;
  end;

  ruleset t: tile_t do

    -- steering into an empty port register
    rule "steer"
      oldest(s, t, ON_PORT, ON_PORT) = NONE
      & oldest(s, t, BUFFERED, BUFFERED) != NONE
      & can_hand_out(s, t)
    ==>
    begin
      hand_out(s, t, oldest(s, t, BUFFERED, BUFFERED));
    end;

    rule "admit"
      oldest(s, t, ON_PORT, ON_PORT) != NONE
      & number_with(s, t, ISSUED, DONE) < SLOTS
    ==>
    begin
      admit(s, t, oldest(s, t, ON_PORT, ON_PORT));
    end;

    -- the port register reloads in the cycle its element is taken
    rule "admit and steer"
      oldest(s, t, ON_PORT, ON_PORT) != NONE
      & number_with(s, t, ISSUED, DONE) < SLOTS
      & can_hand_out(s, t)
    ==>
    var on_port: position_t; candidate: position_t;
    begin
      on_port := oldest(s, t, ON_PORT, ON_PORT);
      if SKIP_PORT_ELEMENT then
        candidate := oldest(s, t, BUFFERED, BUFFERED);
      else
        candidate := oldest(s, t, BUFFERED, ON_PORT);
      end;
      admit(s, t, on_port);
      if candidate != NONE then
        hand_out(s, t, candidate);
      end;
    end;

    -- tile
    ruleset c: command_t; i: index_t do
      rule "bank completion"
        c < stream[s].held
        & in_command(s, c, i)
        & tile_of(s, c, i) = t
        & stream[s].element[c][i] = ISSUED
      ==>
      begin
        stream[s].element[c][i] := DONE;
      end;
    end;

    rule "retire in tile"
      oldest(s, t, ISSUED, DONE) != NONE
      & oldest(s, t, ISSUED, DONE) = oldest(s, t, DONE, DONE)
    ==>
    var position: position_t;
    begin
      position := oldest(s, t, DONE, DONE);
      stream[s].element[position / MAX_ELEMENTS][position % MAX_ELEMENTS] := RETIRED;
      stream[s].retired[t] := (stream[s].retired[t] + 1) % COUNT_MOD;
    end;

    -- capture at the top
    rule "capture count"
      stream[s].captured[t] != stream[s].retired[t]
    ==>
    begin
      stream[s].captured[t] := stream[s].retired[t];
    end;

  end;

  -- retire unit
  rule "merge element"
    merge_command(s) < stream[s].held
    & stream[s].pointer < stream[s].command[merge_command(s)].length
    & stream[s].captured[tile_of(s, merge_command(s), stream[s].pointer)] != 0
  ==>
  var c: command_t; t: tile_t;
  begin
    c := merge_command(s);
    t := tile_of(s, c, stream[s].pointer);
    assert stream[s].element[c][stream[s].pointer] = RETIRED "retire unit merges an element that has not retired";
    stream[s].element[c][stream[s].pointer] := MERGED;
    stream[s].retired[t] := (stream[s].retired[t] + COUNT_MOD - 1) % COUNT_MOD;
    stream[s].captured[t] := (stream[s].captured[t] + COUNT_MOD - 1) % COUNT_MOD;
    stream[s].credit[t] := stream[s].credit[t] - 1;
    stream[s].pointer := stream[s].pointer + 1;
    stream[s].collected := stream[s].collected + 1;
  end;

  rule "load retire register"
    !stream[s].out_valid & stream[s].collected > 0
  ==>
  begin
    stream[s].out_valid := true;
    stream[s].out_count := stream[s].collected;
    stream[s].out_last := stream[s].pointer = stream[s].command[0].length;
    stream[s].collected := 0;
    if stream[s].out_last then
      stream[s].pointer := 0;
    end;
  end;

  -- sequencer takes a transfer and checks it against its own record
  rule "retire transfer"
    stream[s].out_valid
  ==>
  begin
    assert stream[s].held > 0 "transfer with no open command";
    assert stream[s].reported + stream[s].out_count <= stream[s].ordered[0] "transfer passes the end of its command";
    assert stream[s].out_last = (stream[s].reported + stream[s].out_count = stream[s].ordered[0]) "last does not match the element count";
    if stream[s].out_last then
      for i := 0 to MAX_ELEMENTS - 1 do
        if i < stream[s].command[0].length then
          assert stream[s].element[0][i] = MERGED "command reported before all its elements merged";
        end;
      end;
      for k := 0 to COMMANDS - 1 do
        if k + 1 < stream[s].held then
          stream[s].command[k] := stream[s].command[k + 1];
          stream[s].ordered[k] := stream[s].ordered[k + 1];
          for i := 0 to MAX_ELEMENTS - 1 do
            if i < stream[s].command[k].length then
              stream[s].element[k][i] := stream[s].element[k + 1][i];
            else
              undefine stream[s].element[k][i];
            end;
          end;
        else
          undefine stream[s].command[k];
          undefine stream[s].element[k];
          undefine stream[s].ordered[k];
        end;
      end;
      stream[s].held := stream[s].held - 1;
      stream[s].generate_command := stream[s].generate_command - 1;
      stream[s].reported := 0;
    else
      stream[s].reported := stream[s].reported + stream[s].out_count;
    end;
    stream[s].out_valid := false;
    undefine stream[s].out_count;
    undefine stream[s].out_last;
  end;

end;

invariant "credit counts the elements handed out and not merged"
  forall s: stream_t do forall t: tile_t do
    stream[s].credit[t] = number_with(s, t, ON_PORT, RETIRED)
  end end;

invariant "retired count never wraps"
  forall s: stream_t do forall t: tile_t do
    number_with(s, t, RETIRED, RETIRED) < COUNT_MOD
  end end;

liveness "every stream can drain"
  forall s: stream_t do stream[s].held = 0 end;
