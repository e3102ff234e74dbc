-- Partition tracker, burst tag and delta coder pipeline

const
  QUEUE_DEPTH   : 3;
  TAG_DEPTH     : 2;
  READ_LATENCY  : 3;
  WRITE_LATENCY : 2;
  DATA_SPACING  : 4;
  DRAIN_CYCLES  : 5;
  BURST_CYCLES  : 4;

type
  bank_t   : scalarset(2);
  row_t    : scalarset(2);
  first_t  : scalarset(2);
  second_t : scalarset(2);
  due_t    : -1..READ_LATENCY;
  beat_t   : 0..BURST_CYCLES - 1;
  slot_t   : 0..1;

  burst_t : record
    first  : first_t;
    second : second_t;
  end;

  mask_t : record
    first  : boolean;
    second : boolean;
  end;

  kind_t : enum { NONE, ACT, RD, WR, MRR, PREA, UNTAGGED };
  half_t : enum { COMMANDS, DATA };

  -- The fields id, data, sent, write and lost serve the checks only. The
  -- partition holds none of them.

  command_t : record
    kind  : kind_t;
    bank  : bank_t;
    row   : row_t;
    id    : boolean;
    data  : burst_t;
    stale : boolean;
  end;

  tag_t : record
    kind : kind_t;
    bank : bank_t;
    due  : due_t;
    id   : boolean;
  end;

  response_t : record
    due   : due_t;
    id    : boolean;
    write : boolean;
    lost  : boolean;
    data  : burst_t;
  end;

  phy_t : record
    busy : boolean;
    beat : beat_t;
    id   : boolean;
    data : burst_t;
  end;

  framer_t : record
    busy   : boolean;
    synced : boolean;
    beat   : beat_t;
    kind   : kind_t;
    bank   : bank_t;
    data   : burst_t;
    sent   : burst_t;
    stale  : boolean;
  end;

  coder_t : record
    full    : boolean;
    kind    : kind_t;
    bank    : bank_t;
    data    : burst_t;
    fetched : burst_t;
    sent    : burst_t;
    stale   : boolean;
  end;

  command_record_t : record
    full   : boolean;
    kind   : kind_t;
    bank   : bank_t;
    row    : row_t;
    active : boolean;
    stale  : boolean;
  end;

  data_record_t : record
    full  : boolean;
    kind  : kind_t;
    bank  : bank_t;
    whole : boolean;
    mask  : mask_t;
    words : burst_t;
    sent  : burst_t;
    stale : boolean;
  end;

  known_row_t : record
    known : boolean;
    row   : row_t;
  end;

  known_burst_t : record
    known : boolean;
    data  : burst_t;
  end;

var
  half      : half_t;
  quiet     : 0..DRAIN_CYCLES;

  -- DRAM and PHY
  spacing   : 0..DATA_SPACING - 1;
  next_id   : boolean;
  responses : record
    count : 0..2;
    entry : array [slot_t] of response_t;
  end;
  phy       : phy_t;

  -- Partition
  decoded   : array [slot_t] of command_t;
  queue     : record
    count : 0..QUEUE_DEPTH;
    entry : array [0..QUEUE_DEPTH - 1] of command_t;
  end;
  tags      : record
    count : 0..TAG_DEPTH;
    entry : array [0..TAG_DEPTH - 1] of tag_t;
  end;
  active    : array [bank_t] of boolean;
  open_row  : array [bank_t] of row_t;
  valid     : array [bank_t] of boolean;
  reported  : array [bank_t] of boolean;
  store     : array [bank_t] of burst_t;
  framer    : framer_t;
  coder     : coder_t;
  command_out : command_record_t;
  data_out  : data_record_t;

  -- Host decoder
  host_row   : array [bank_t] of known_row_t;
  host_burst : array [bank_t] of known_burst_t;

-- Helpers

function no_command() : command_t;
var c : command_t;
begin
  undefine c;
  c.kind := NONE;
  return c;
end;

function has_data(kind : kind_t) : boolean;
begin
  return kind = RD | kind = WR | kind = MRR;
end;

function coded(kind : kind_t) : boolean;
begin
  return kind = RD | kind = WR;
end;

function latency_of(write : boolean) : due_t;
begin
  if write then return WRITE_LATENCY; else return READ_LATENCY; endif;
end;

function latency(kind : kind_t) : due_t;
begin
  return latency_of(kind = WR);
end;

procedure clear_framer(synced : boolean);
begin
  undefine framer;
  framer.busy := false;
  framer.synced := synced;
end;

procedure forget_host();
begin
  for b : bank_t do
    undefine host_row[b];
    host_row[b].known := false;
    undefine host_burst[b];
    host_burst[b].known := false;
  endfor;
end;

-- Host decoder

procedure host_command(r : command_record_t; with_row : boolean);
begin
  switch r.kind
  case ACT:
    host_row[r.bank].known := true;
    host_row[r.bank].row := r.row;
  case RD, WR:
    if with_row then
      host_row[r.bank].known := true;
      host_row[r.bank].row := r.row;
    elsif r.active then
      assert host_row[r.bank].known "column record without a row the host knows";
      assert host_row[r.bank].row = r.row "host attributes a column command to the wrong row";
    endif;
  case PREA:
    for b : bank_t do
      undefine host_row[b];
      host_row[b].known := false;
    endfor;
  case MRR:
  else
    error "command record of no known kind";
  endswitch;
end;

procedure host_data(r : data_record_t);
var decoded : burst_t;
begin
  if coded(r.kind) then
    if !r.whole then
      assert host_burst[r.bank].known "delta record for a bank with no previous burst at the host";
    endif;
    if r.whole | r.mask.first then
      decoded.first := r.words.first;
    else
      decoded.first := host_burst[r.bank].data.first;
    endif;
    if r.whole | r.mask.second then
      decoded.second := r.words.second;
    else
      decoded.second := host_burst[r.bank].data.second;
    endif;
    host_burst[r.bank].known := true;
    host_burst[r.bank].data := decoded;
  else
    assert r.whole "raw record not sent whole";
    decoded := r.words;
  endif;
  assert decoded = r.sent "host decodes a burst other than the one sent";
end;

-- Packer, one cycle after the tracker and the coder

-- A dropped command record clears the row-reported bit of every bank it
-- names, and a dropped data record clears its bank's valid bit. The type of
-- a column record is chosen here, so that it sees every earlier drop.
procedure pack(drop_command : boolean; drop_data : boolean);
var with_row : boolean;
begin
  if command_out.full then
    if drop_command | command_out.stale then
      switch command_out.kind
      case ACT, RD, WR:
        reported[command_out.bank] := false;
      case PREA:
        for b : bank_t do reported[b] := false; endfor;
      else
      endswitch;
    else
      with_row := false;
      if command_out.kind = RD | command_out.kind = WR then
        with_row := command_out.active & !reported[command_out.bank];
      endif;
      host_command(command_out, with_row);
      if command_out.kind = ACT | with_row then
        reported[command_out.bank] := true;
      endif;
    endif;
  endif;

  if data_out.full then
    if drop_data | data_out.stale then
      if coded(data_out.kind) then
        valid[data_out.bank] := false;
      endif;
    else
      host_data(data_out);
      if coded(data_out.kind) then
        valid[data_out.bank] := true;
      endif;
    endif;
  endif;
end;

-- Coder, in the cycle after the last beat

procedure code(var next : data_record_t);
begin
  undefine next;
  next.full := false;
  if coder.full then
    next.full := true;
    next.kind := coder.kind;
    next.sent := coder.sent;
    next.stale := coder.stale;
    if coded(coder.kind) then
      next.bank := coder.bank;
      next.whole := !valid[coder.bank];
      if next.whole then
        next.mask.first := true;
        next.mask.second := true;
      else
        assert !isundefined(coder.fetched.first) "valid bit set for a bank with no stored burst";
        next.mask.first := coder.data.first != coder.fetched.first;
        next.mask.second := coder.data.second != coder.fetched.second;
      endif;
    else
      next.whole := true;
      next.mask.first := true;
      next.mask.second := true;
    endif;
    if next.mask.first then next.words.first := coder.data.first; endif;
    if next.mask.second then next.words.second := coder.data.second; endif;
  endif;
end;

-- Tracker, one command a cycle from the queue head

procedure track(var next : command_record_t);
var c : command_t;
begin
  undefine next;
  next.full := false;
  if queue.count > 0 then
    c := queue.entry[0];
    for i : 0..QUEUE_DEPTH - 2 do queue.entry[i] := queue.entry[i + 1]; endfor;
    queue.entry[QUEUE_DEPTH - 1] := no_command();
    queue.count := queue.count - 1;

    next.full := true;
    next.kind := c.kind;
    next.stale := c.stale;
    switch c.kind
    case ACT:
      next.bank := c.bank;
      next.row := c.row;
      active[c.bank] := true;
      open_row[c.bank] := c.row;
    case RD, WR:
      next.bank := c.bank;
      next.active := active[c.bank];
      if active[c.bank] then next.row := open_row[c.bank]; endif;
    case PREA:
      for b : bank_t do
        active[b] := false;
        undefine open_row[b];
      endfor;
    case MRR:
    else
      error "queued command of no known kind";
    endswitch;
  endif;
end;

-- Tag queue

procedure pop_tag();
begin
  for i : 0..TAG_DEPTH - 2 do tags.entry[i] := tags.entry[i + 1]; endfor;
  undefine tags.entry[TAG_DEPTH - 1];
  tags.count := tags.count - 1;
end;

-- Take the head tag when it is due within one cycle of the first beat. A
-- tag overdue by more was retired at the end of cycle due + 1. A tag is
-- visible to a burst that starts two cycles or more after its command.
procedure match(bus_id : boolean; bus_visible : boolean);
begin
  if tags.count > 0 & tags.entry[0].due <= 1 then
    assert tags.entry[0].id = bus_id "burst takes the tag of another command";
    framer.kind := tags.entry[0].kind;
    if framer.kind != MRR then framer.bank := tags.entry[0].bank; endif;
    pop_tag();
  else
    framer.kind := UNTAGGED;
    assert !bus_visible "burst left untagged although its tag is visible";
    for i : 0..TAG_DEPTH - 1 do
      if i < tags.count then
        assert tags.entry[i].id != bus_id "burst left untagged while its tag is queued";
      endif;
    endfor;
  endif;
end;

-- Retire tags not taken by the end of cycle due + 1, as missing data
procedure age_tags();
begin
  while tags.count > 0 & tags.entry[0].due = -1 do
    pop_tag();
  endwhile;
  for i : 0..TAG_DEPTH - 1 do
    if i < tags.count then tags.entry[i].due := tags.entry[i].due - 1; endif;
  endfor;
end;

-- Push a decoded command's tag. Tags are pushed at decode, ahead of the
-- command queue, so that a command's wait in the queue never delays its tag.
procedure push_tag(c : command_t);
var t : tag_t;
begin
  if has_data(c.kind) & tags.count < TAG_DEPTH then
    t.kind := c.kind;
    if c.kind = MRR then undefine t.bank; else t.bank := c.bank; endif;
    t.due := latency(c.kind) - 2;
    t.id := c.id;
    tags.entry[tags.count] := t;
    tags.count := tags.count + 1;
  endif;
end;

-- Count cycles without a command or a burst start

procedure count_quiet(idle : boolean);
begin
  if !idle then
    quiet := 0;
  elsif quiet < DRAIN_CYCLES then
    quiet := quiet + 1;
  endif;
end;

-- One ch_clk cycle of the command path

procedure command_cycle(c : command_t; pair : boolean; drop_command : boolean);
var
  next_command : command_record_t;
  incoming     : command_t;
begin
  count_quiet(c.kind = NONE);

  -- Pack last cycle's record
  pack(drop_command, false);

  -- Apply the queue head, then queue last cycle's decoded commands
  track(next_command);
  for s : slot_t do
    if decoded[s].kind != NONE & queue.count < QUEUE_DEPTH then
      queue.entry[queue.count] := decoded[s];
      queue.count := queue.count + 1;
    endif;
  endfor;
  command_out := next_command;

  -- Capture this cycle's CA samples
  decoded[0] := c;
  decoded[1] := no_command();
  if pair then
    incoming := no_command();
    incoming.kind := PREA;
    incoming.stale := false;
    decoded[1] := incoming;
  endif;
end;

-- One ch_clk cycle of the data path

procedure data_cycle(c : command_t; start : boolean; drop_data : boolean);
var
  bus_valid  : boolean;
  bus_beat   : beat_t;
  bus_data   : burst_t;
  bus_id     : boolean;
  bus_visible : boolean;
  next_data  : data_record_t;
  next_coder : coder_t;
  write_back : boolean;
  write_bank : bank_t;
  write_data : burst_t;
begin
  count_quiet(c.kind = NONE & !start);

  -- Drive the DQ bus
  bus_valid := phy.busy | start;
  if phy.busy then
    bus_beat := phy.beat;
    bus_data := phy.data;
    bus_id := phy.id;
  elsif start then
    bus_beat := 0;
    bus_data := responses.entry[0].data;
    bus_id := responses.entry[0].id;
    bus_visible := !responses.entry[0].lost
                   & responses.entry[0].due <= latency_of(responses.entry[0].write) - 2;
  endif;

  -- Code the burst staged last cycle
  code(next_data);
  write_back := coder.full & coded(coder.kind);
  if write_back then
    write_bank := coder.bank;
    write_data := coder.data;
  endif;

  -- Pack last cycle's record
  pack(false, drop_data);

  -- Stage this cycle's beats
  undefine next_coder;
  next_coder.full := false;
  if !framer.synced then
    if !bus_valid then framer.synced := true; endif;
  elsif framer.busy then
    if bus_valid then
      if framer.beat = 2 then framer.data.second := bus_data.second; endif;
      if framer.beat = BURST_CYCLES - 1 then
        next_coder.full := true;
        next_coder.kind := framer.kind;
        next_coder.data := framer.data;
        next_coder.sent := framer.sent;
        next_coder.stale := framer.stale;
        if coded(framer.kind) then
          next_coder.bank := framer.bank;
          if write_back then
            assert write_bank != framer.bank "last-value read meets a write-back";
          endif;
          if !isundefined(store[framer.bank].first) then
            next_coder.fetched := store[framer.bank];
          endif;
        endif;
        clear_framer(true);
      else
        framer.beat := framer.beat + 1;
      endif;
    endif;
  elsif bus_valid then
    assert bus_beat = 0 "burst framed from a beat other than its first";
    framer.busy := true;
    framer.beat := 1;
    framer.data.first := bus_data.first;
    framer.sent := bus_data;
    framer.stale := false;
    match(bus_id, bus_visible);
  endif;

  -- Retire overdue tags, then push last cycle's decoded command
  age_tags();
  if decoded[0].kind != NONE then push_tag(decoded[0]); endif;

  -- Clock the stage registers
  if write_back then store[write_bank] := write_data; endif;
  coder := next_coder;
  data_out := next_data;

  -- Capture this cycle's CA samples
  decoded[0] := c;
  undefine decoded[0].data;

  -- Advance the DRAM side
  if start then
    phy.busy := true;
    phy.beat := 1;
    phy.id := responses.entry[0].id;
    phy.data := responses.entry[0].data;
  elsif phy.busy then
    if phy.beat = BURST_CYCLES - 1 then
      undefine phy;
      phy.busy := false;
    else
      phy.beat := phy.beat + 1;
    endif;
  endif;
  if responses.count > 0 then
    if start | responses.entry[0].due = -1 then
      responses.entry[0] := responses.entry[1];
      undefine responses.entry[1];
      responses.count := responses.count - 1;
    endif;
  endif;
  for s : slot_t do
    if s < responses.count then
      responses.entry[s].due := responses.entry[s].due - 1;
    endif;
  endfor;
  if has_data(c.kind) then
    responses.entry[responses.count].due := latency(c.kind) - 1;
    responses.entry[responses.count].id := c.id;
    responses.entry[responses.count].write := c.kind = WR;
    responses.entry[responses.count].lost := false;
    responses.entry[responses.count].data := c.data;
    responses.count := responses.count + 1;
    spacing := 0;
    next_id := !next_id;
  elsif spacing < DATA_SPACING - 1 then
    spacing := spacing + 1;
  endif;
end;

-- Reset and flush

procedure reset_partition();
begin
  for s : slot_t do decoded[s] := no_command(); endfor;
  queue.count := 0;
  for i : 0..QUEUE_DEPTH - 1 do queue.entry[i] := no_command(); endfor;
  tags.count := 0;
  undefine tags.entry;
  for b : bank_t do
    active[b] := false;
    undefine open_row[b];
    valid[b] := false;
    reported[b] := false;
  endfor;
  clear_framer(false);
  undefine coder;
  coder.full := false;
  undefine command_out;
  command_out.full := false;
  undefine data_out;
  data_out.full := false;
  forget_host();
end;

-- Start after ch_rst_n, once for each half of the pipeline. The command
-- path (queue, tracker, row-reported bits) and the data path (tags, framer,
-- coder, valid bits) share only the decoded commands and the reset and flush
-- events, and every property reads one of them, so each is explored on its
-- own with every input sequence.
ruleset h : half_t do
  startstate "reset"
  begin
    half := h;
    quiet := 0;
    spacing := DATA_SPACING - 1;
    next_id := false;
    responses.count := 0;
    undefine responses.entry;
    undefine phy;
    phy.busy := false;
    undefine store;
    reset_partition();
    framer.synced := true;
  end;
end;

-- A ch_rst_n reset ends between two cycles. The DRAM and the PHY carry on,
-- and the tags of pending bursts are lost.
rule "ch_rst_n"
  true
==>
begin
  reset_partition();
  for s : slot_t do
    if s < responses.count then responses.entry[s].lost := true; endif;
  endfor;
end;

-- A mrg_rst_n reset or a host flush reaches the partition. Records captured
-- before it are dropped, and the host starts again from the flush record.
rule "flush"
  true
==>
begin
  for s : slot_t do
    if decoded[s].kind != NONE then decoded[s].stale := true; endif;
  endfor;
  for i : 0..QUEUE_DEPTH - 1 do
    if i < queue.count then queue.entry[i].stale := true; endif;
  endfor;
  if framer.busy then framer.stale := true; endif;
  if coder.full then coder.stale := true; endif;
  if command_out.full then command_out.stale := true; endif;
  if data_out.full then data_out.stale := true; endif;
  for b : bank_t do
    valid[b] := false;
    reported[b] := false;
  endfor;
  forget_host();
end;

-- Cycles of the command path, with every choice of commands and drops

function command_ok(drop_command : boolean) : boolean;
begin
  return half = COMMANDS & (!drop_command | command_out.full & !command_out.stale);
end;

function command(kind : kind_t) : command_t;
var c : command_t;
begin
  c := no_command();
  c.kind := kind;
  c.stale := false;
  return c;
end;

ruleset pair : boolean; drop_command : boolean do
  rule "command cycle, none"
    command_ok(drop_command) & !pair
  ==>
  begin
    command_cycle(no_command(), false, drop_command);
  end;

  rule "command cycle, PREA"
    command_ok(drop_command)
  ==>
  begin
    command_cycle(command(PREA), pair, drop_command);
  end;

  ruleset b : bank_t; r : row_t do
    rule "command cycle, ACT"
      command_ok(drop_command)
    ==>
    var c : command_t;
    begin
      c := command(ACT);
      c.bank := b;
      c.row := r;
      command_cycle(c, pair, drop_command);
    end;
  end;

  ruleset b : bank_t do
    rule "command cycle, RD"
      command_ok(drop_command)
    ==>
    var c : command_t;
    begin
      c := command(RD);
      c.bank := b;
      command_cycle(c, pair, drop_command);
    end;
  end;
end;

-- Cycles of the data path, with every choice of data commands, burst
-- starts, burst data and drops

function data_ok(start : boolean; drop_data : boolean) : boolean;
begin
  if half != DATA then return false; endif;
  if start then
    if phy.busy | responses.count = 0 then return false; endif;
    if responses.entry[0].due > 1 then return false; endif;
  endif;
  return !drop_data | data_out.full & !data_out.stale;
end;

function data_command(kind : kind_t; first : first_t; second : second_t) : command_t;
var c : command_t;
begin
  c := command(kind);
  c.id := next_id;
  c.data.first := first;
  c.data.second := second;
  return c;
end;

ruleset start : boolean; drop_data : boolean do
  rule "data cycle, none"
    data_ok(start, drop_data)
  ==>
  begin
    data_cycle(no_command(), start, drop_data);
  end;

  -- The DRAM's burst data is chosen with the command.
  ruleset first : first_t; second : second_t do
    rule "data cycle, MRR"
      data_ok(start, drop_data) & spacing = DATA_SPACING - 1
    ==>
    begin
      data_cycle(data_command(MRR, first, second), start, drop_data);
    end;

    ruleset b : bank_t; write : boolean do
      rule "data cycle, RD or WR"
        data_ok(start, drop_data) & spacing = DATA_SPACING - 1
      ==>
      var c : command_t;
      begin
        if write then
          c := data_command(WR, first, second);
        else
          c := data_command(RD, first, second);
        endif;
        c.bank := b;
        data_cycle(c, start, drop_data);
      end;
    end;
  end;
end;

-- Properties

function drained() : boolean;
begin
  return decoded[0].kind = NONE & decoded[1].kind = NONE & queue.count = 0
       & tags.count = 0 & !framer.busy & !coder.full & !command_out.full
       & !data_out.full & responses.count = 0 & !phy.busy;
end;

-- Every queue, tag and stage empties within DRAIN_CYCLES quiet cycles.
invariant "pipeline drains" quiet = DRAIN_CYCLES -> drained();
