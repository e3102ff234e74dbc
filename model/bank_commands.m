-- DDR5 bank command protocol

const
  LIMIT_MAX  : 3;
  FUTURE_MAX : 6;
  AGE_FROM   : 4;
  BOUND_AGE_FROM : 1;
  TIME_SPAN  : 16;
  SWEEP_TICKS : 4;

type
  bank_t  : 0..1;
  row_t   : scalarset(2);
  limit_t : 1..LIMIT_MAX;
  time_t  : 0..TIME_SPAN - 1;
  phase_t : 0..SWEEP_TICKS - 1;
  wait_t  : 0..FUTURE_MAX;
  offset_t : -TIME_SPAN..TIME_SPAN;

  column_t : enum { RD, WR };

  flags_t : record
    state : boolean;
    trp   : boolean;
    trcd  : boolean;
    tras  : boolean;
    trtp  : boolean;
  end;

  stamp_t : record
    live : boolean;
    at   : time_t;
  end;

  tracked_t : record
    active : boolean;
    row    : row_t;
    act    : stamp_t;
    pre_ok : stamp_t;
    act_ok : stamp_t;
  end;

  dram_t : record
    active   : boolean;
    row      : row_t;
    rcd_wait : wait_t;
    ras_wait : wait_t;
    pre_wait : wait_t;
    act_wait : wait_t;
  end;

  config_t : record
    trcd : limit_t;
    trp  : limit_t;
    tras : limit_t;
    trtp : limit_t;
    twr  : limit_t;
    trfc : limit_t;
  end;

  bank_set_t : array [bank_t] of boolean;
  config_index_t : 0..9;

var
  cfg     : config_t;
  now     : phase_t;
  issued  : boolean;
  tracker : array [bank_t] of tracked_t;
  dram    : array [bank_t] of dram_t;

-- Flag sets

function no_flags() : flags_t;
var f : flags_t;
begin
  f.state := false;
  f.trp := false;
  f.trcd := false;
  f.tras := false;
  f.trtp := false;
  return f;
end;

function any_flag(f : flags_t) : boolean;
begin
  return f.state | f.trp | f.trcd | f.tras | f.trtp;
end;

procedure merge_flags(var into : flags_t; f : flags_t);
begin
  into.state := into.state | f.state;
  into.trp := into.trp | f.trp;
  into.trcd := into.trcd | f.trcd;
  into.tras := into.tras | f.tras;
  into.trtp := into.trtp | f.trtp;
end;

function max(a : offset_t; b : offset_t) : offset_t;
begin
  if a > b then return a; else return b; endif;
end;

function column_limit(kind : column_t) : limit_t;
begin
  if kind = RD then return cfg.trtp; else return cfg.twr; endif;
end;

-- DRAM rules, with waits in ticks

-- A command is legal when it breaks no rule. Each rule is named by the
-- tracker flag that reports it.
function dram_rules_act(b : bank_t) : flags_t;
var f : flags_t;
begin
  f := no_flags();
  if dram[b].active then
    f.state := true;
  else
    f.trp := dram[b].act_wait > 0;
  endif;
  return f;
end;

function dram_rules_column(b : bank_t) : flags_t;
var f : flags_t;
begin
  f := no_flags();
  if dram[b].active then
    f.trcd := dram[b].rcd_wait > 0;
  else
    f.state := true;
  endif;
  return f;
end;

function dram_rules_pre(b : bank_t) : flags_t;
var f : flags_t;
begin
  f := no_flags();
  if dram[b].active then
    f.tras := dram[b].ras_wait > 0;
    f.trtp := dram[b].pre_wait > 0;
  endif;
  return f;
end;

function dram_rules_refresh(b : bank_t) : flags_t;
var f : flags_t;
begin
  f := no_flags();
  f.state := dram[b].active;
  f.trp := dram[b].act_wait > 0;
  return f;
end;

procedure dram_act(b : bank_t; r : row_t);
begin
  if !dram[b].active then
    dram[b].pre_wait := 0;
  endif;
  dram[b].active := true;
  dram[b].row := r;
  dram[b].rcd_wait := cfg.trcd;
  dram[b].ras_wait := cfg.tras;
end;

-- Auto precharge starts once tRAS and the column limit are both met.
procedure dram_column(b : bank_t; kind : column_t; ap : boolean);
var start : offset_t;
begin
  if dram[b].active then
    dram[b].pre_wait := max(dram[b].pre_wait, column_limit(kind));
    if ap then
      start := max(dram[b].ras_wait, dram[b].pre_wait);
      dram[b].act_wait := max(dram[b].act_wait, start + cfg.trp);
      dram[b].active := false;
      undefine dram[b].row;
      undefine dram[b].rcd_wait;
      undefine dram[b].ras_wait;
      undefine dram[b].pre_wait;
    endif;
  endif;
end;

procedure dram_pre(b : bank_t);
begin
  if dram[b].active then
    dram[b].act_wait := max(dram[b].act_wait, cfg.trp);
    dram[b].active := false;
    undefine dram[b].row;
    undefine dram[b].rcd_wait;
    undefine dram[b].ras_wait;
    undefine dram[b].pre_wait;
  endif;
end;

procedure dram_refresh(b : bank_t);
begin
  dram[b].act_wait := max(dram[b].act_wait, cfg.trfc);
end;

-- Tracker times

-- A live time is read as an offset from now, from FUTURE_MAX ticks ahead
-- down to TIME_SPAN - FUTURE_MAX - 1 ticks behind.
function offset(s : stamp_t) : offset_t;
var v : offset_t;
begin
  v := (s.at - now + TIME_SPAN) % TIME_SPAN;
  if v <= FUTURE_MAX then return v; else return v - TIME_SPAN; endif;
end;

function stamp_at(k : offset_t) : stamp_t;
var s : stamp_t;
begin
  s.live := true;
  s.at := (now + k + TIME_SPAN) % TIME_SPAN;
  return s;
end;

function old_stamp() : stamp_t;
var s : stamp_t;
begin
  s.live := false;
  undefine s.at;
  return s;
end;

-- Keep the later of a stored time and now + k.
function later_stamp(s : stamp_t; k : offset_t) : stamp_t;
begin
  if s.live then
    if offset(s) >= k then return s; endif;
  endif;
  return stamp_at(k);
end;

function before(s : stamp_t) : boolean;
begin
  return s.live & offset(s) > 0;
end;

function within(s : stamp_t; limit : limit_t) : boolean;
begin
  return s.live & -offset(s) < limit;
end;

-- Mark a time old once it lies far enough in the past. An ACT time must stay
-- live for LIMIT_MAX ticks, while pre_ok and act_ok only bound later commands
-- and can be marked as soon as they have passed.
procedure age(var s : stamp_t; from : offset_t);
var v : offset_t;
begin
  if s.live then
    v := offset(s);
    if v <= -from then
      s := old_stamp();
    endif;
  endif;
end;

-- Move a time down by one sweep period. Applied to every time when now
-- wraps from SWEEP_TICKS - 1 to 0, it keeps every difference and the sweep
-- phase, so one state stands for all its rotations around the time field.
procedure shift(var s : stamp_t);
begin
  if s.live then
    s.at := (s.at - SWEEP_TICKS + TIME_SPAN) % TIME_SPAN;
  endif;
end;

-- Tracker table

procedure track_act(b : bank_t; r : row_t; var f : flags_t);
begin
  f := no_flags();
  if !tracker[b].active then
    f.trp := before(tracker[b].act_ok);
  else
    f.state := true;
  endif;
  tracker[b].active := true;
  tracker[b].row := r;
  tracker[b].act := stamp_at(0);
end;

procedure track_column(b : bank_t; kind : column_t; ap : boolean; var f : flags_t);
var start : offset_t;
begin
  f := no_flags();
  if tracker[b].active then
    f.trcd := within(tracker[b].act, cfg.trcd);
    tracker[b].pre_ok := later_stamp(tracker[b].pre_ok, column_limit(kind));
    if ap then
      start := offset(tracker[b].pre_ok);
      if tracker[b].act.live then
        start := max(start, offset(tracker[b].act) + cfg.tras);
      endif;
      tracker[b].act_ok := later_stamp(tracker[b].act_ok, start + cfg.trp);
      tracker[b].active := false;
      undefine tracker[b].row;
      tracker[b].act := old_stamp();
      tracker[b].pre_ok := old_stamp();
    endif;
  else
    f.state := true;
  endif;
end;

procedure track_pre(b : bank_t; var f : flags_t);
begin
  f := no_flags();
  if tracker[b].active then
    f.tras := within(tracker[b].act, cfg.tras);
    f.trtp := before(tracker[b].pre_ok);
    tracker[b].act_ok := later_stamp(tracker[b].act_ok, cfg.trp);
    tracker[b].active := false;
    undefine tracker[b].row;
    tracker[b].act := old_stamp();
    tracker[b].pre_ok := old_stamp();
  endif;
end;

procedure track_refresh_flags(b : bank_t; var f : flags_t);
begin
  f := no_flags();
  f.state := tracker[b].active;
  f.trp := before(tracker[b].act_ok);
end;

-- Checks against the DRAM

procedure check(tracked : flags_t; expected : flags_t);
begin
  assert any_flag(expected) | !any_flag(tracked) "legal command flagged";
  assert tracked = expected "tracker flags differ from the DRAM rules";
  for b : bank_t do
    assert tracker[b].active = dram[b].active "tracked state differs";
    if dram[b].active then
      assert tracker[b].row = dram[b].row "tracked row differs";
    endif;
  endfor;
end;

-- A refresh or self-refresh entry that finds a bank open raises STATE
-- only, which the table states in place of the DRAM's full set of rules.
procedure refresh_only_state(var f : flags_t);
begin
  if f.state then f.trp := false; endif;
end;

procedure apply_refresh(banks : bank_set_t);
var expected, tracked, f : flags_t;
begin
  expected := no_flags();
  tracked := no_flags();
  for b : bank_t do
    if banks[b] then
      merge_flags(expected, dram_rules_refresh(b));
      dram_refresh(b);
      track_refresh_flags(b, f);
      merge_flags(tracked, f);
      tracker[b].act_ok := later_stamp(tracker[b].act_ok, cfg.trfc);
    endif;
  endfor;
  refresh_only_state(expected);
  refresh_only_state(tracked);
  check(tracked, expected);
end;

procedure apply_pre(banks : bank_set_t);
var expected, tracked, f : flags_t;
begin
  expected := no_flags();
  tracked := no_flags();
  for b : bank_t do
    if banks[b] then
      merge_flags(expected, dram_rules_pre(b));
      dram_pre(b);
      track_pre(b, f);
      merge_flags(tracked, f);
    endif;
  endfor;
  check(tracked, expected);
end;

function single(b : bank_t) : bank_set_t;
var s : bank_set_t;
begin
  for i : bank_t do s[i] := (i = b); endfor;
  return s;
end;

function every() : bank_set_t;
var s : bank_set_t;
begin
  for i : bank_t do s[i] := true; endfor;
  return s;
end;

-- Start after ch_rst_n, once for each timing configuration

-- Configurations 0 and 1 set every limit to 3 and to 2, which gives the
-- widest spread of times and the most ties. Configurations 2 to 9 take each
-- pair (tRCD, tRAS), (tRTP, tWR) and (tRP, tRFC) as 1 and 3 in both orders.
function pick(n : config_index_t; bit : 0..2; first : boolean) : limit_t;
begin
  if (((n - 2) / (1 << bit)) % 2 = 1) = first then return 3; else return 1; endif;
end;

function configuration(n : config_index_t) : config_t;
var c : config_t;
begin
  if n < 2 then
    c.trcd := 3 - n; c.trp := 3 - n; c.tras := 3 - n;
    c.trtp := 3 - n; c.twr := 3 - n; c.trfc := 3 - n;
  else
    c.trcd := pick(n, 0, true);
    c.tras := pick(n, 0, false);
    c.trtp := pick(n, 1, true);
    c.twr := pick(n, 1, false);
    c.trp := pick(n, 2, true);
    c.trfc := pick(n, 2, false);
  endif;
  return c;
end;

ruleset n : config_index_t do
  startstate "reset"
  begin
    cfg := configuration(n);
    now := 0;
    issued := false;
    for b : bank_t do
      tracker[b].active := false;
      undefine tracker[b].row;
      tracker[b].act := old_stamp();
      tracker[b].pre_ok := old_stamp();
      tracker[b].act_ok := old_stamp();
      dram[b].active := false;
      undefine dram[b].row;
      undefine dram[b].rcd_wait;
      undefine dram[b].ras_wait;
      undefine dram[b].pre_wait;
      dram[b].act_wait := 0;
    endfor;
  end;
end;

-- Advance one CK

-- The tracker visits one bank per ch_clk cycle to age its times, so each
-- bank is visited every fourth tick at two banks.
rule "tick"
  true
==>
begin
  issued := false;
  if now = SWEEP_TICKS - 1 then
    now := 0;
    for b : bank_t do
      shift(tracker[b].act);
      shift(tracker[b].pre_ok);
      shift(tracker[b].act_ok);
    endfor;
  else
    now := now + 1;
  endif;
  for b : bank_t do
    if dram[b].active then
      if dram[b].rcd_wait > 0 then dram[b].rcd_wait := dram[b].rcd_wait - 1; endif;
      if dram[b].ras_wait > 0 then dram[b].ras_wait := dram[b].ras_wait - 1; endif;
      if dram[b].pre_wait > 0 then dram[b].pre_wait := dram[b].pre_wait - 1; endif;
    endif;
    if dram[b].act_wait > 0 then dram[b].act_wait := dram[b].act_wait - 1; endif;
  endfor;
  if now % 2 = 0 then
    alias t : tracker[(now / 2) % 2] do
      age(t.act, AGE_FROM);
      age(t.pre_ok, BOUND_AGE_FROM);
      age(t.act_ok, BOUND_AGE_FROM);
    endalias;
  endif;
end;

-- Commands, legal or not, at most one a tick

ruleset b : bank_t; r : row_t do
  rule "ACT"
    !issued
  ==>
  var expected, tracked : flags_t;
  begin
    issued := true;
    expected := dram_rules_act(b);
    dram_act(b, r);
    track_act(b, r, tracked);
    check(tracked, expected);
  end;
end;

ruleset b : bank_t; kind : column_t; ap : boolean do
  rule "column"
    !issued
  ==>
  var expected, tracked : flags_t;
  begin
    issued := true;
    expected := dram_rules_column(b);
    dram_column(b, kind, ap);
    track_column(b, kind, ap, tracked);
    check(tracked, expected);
  end;
end;

ruleset b : bank_t do
  rule "PRE per bank"
    !issued
  ==>
  begin
    issued := true;
    apply_pre(single(b));
  end;

  rule "REF same bank"
    !issued
  ==>
  begin
    issued := true;
    apply_refresh(single(b));
  end;
end;

rule "PRE all bank"
  !issued
==>
begin
  issued := true;
  apply_pre(every());
end;

rule "REF all bank"
  !issued
==>
begin
  issued := true;
  apply_refresh(every());
end;

-- Self-refresh entry needs every bank of the rank idle and precharged.
rule "SRE"
  !issued
==>
var expected, tracked, f : flags_t;
begin
  issued := true;
  expected := no_flags();
  tracked := no_flags();
  for b : bank_t do
    merge_flags(expected, dram_rules_refresh(b));
    track_refresh_flags(b, f);
    merge_flags(tracked, f);
  endfor;
  refresh_only_state(expected);
  refresh_only_state(tracked);
  check(tracked, expected);
end;

rule "MRW MRR MPC RFU"
  !issued
==>
begin
  issued := true;
  check(no_flags(), no_flags());
end;
