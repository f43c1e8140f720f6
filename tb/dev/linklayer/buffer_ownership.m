-- Buffer ownership, descriptor FIFO and eth_tx flush handshake of one link.
-- Every rule is one clock edge of one side or a reset edge. Signals that cross from one side
-- are sampled together by the other side's synchronizer rule, because the sources change at
-- least three cycles apart and the routed skew is below one destination period.

const
  HALVES: 2;
  DEPTH: 2;
  POINTERS: 4;                                -- 2 * DEPTH, pointer with wrap bit

type
  half_t: 0..HALVES-1;
  pointer_t: 0..POINTERS-1;
  fill_t: enum {FREE, FILLING, WAITING};
  flush_t: enum {F_IDLE, F_REQUEST, F_DROP};
  mac_t: enum {M_IDLE, M_SEND};

var
  -- dsp side
  dsp_reset: boolean;
  fill: array[half_t] of fill_t;
  older: half_t;                              -- first of two waiting halves
  owned: array[half_t] of boolean;            -- no reset
  write_pointer: pointer_t;                   -- no dsp reset
  memory: array[0..DEPTH-1] of half_t;
  request_view: boolean;
  read_view: pointer_t;
  toggle_view: array[half_t] of boolean;
  toggle_last: array[half_t] of boolean;
  ack: boolean;

  -- eth_tx side
  eth_reset: boolean;
  reset_seen: boolean;
  flush_state: flush_t;
  request: boolean;
  read_pointer: pointer_t;
  mac: mac_t;
  mac_half: half_t;
  toggle: array[half_t] of boolean;
  ack_view: boolean;
  write_view: pointer_t;

function used(w: pointer_t; r: pointer_t): 0..POINTERS;
begin
  return (w + POINTERS - r) % POINTERS;
end;

function in_fifo(h: half_t): boolean;
var
  i: 0..POINTERS;
begin
  for i := 0 to POINTERS - 1 do
    if i < used(write_pointer, read_pointer)
       & memory[(read_pointer + i) % DEPTH] = h then
      return true;
    endif;
  endfor;
  return false;
end;

startstate
  dsp_reset := true;
  for h: half_t do
    fill[h] := FREE;
    owned[h] := false;
    toggle[h] := false;
    toggle_view[h] := false;
    toggle_last[h] := false;
  endfor;
  older := 0;
  write_pointer := 0;
  for i: 0..DEPTH-1 do memory[i] := 0; endfor;
  request_view := false;
  read_view := 0;
  ack := false;
  eth_reset := true;
  reset_seen := true;
  flush_state := F_IDLE;
  request := false;
  read_pointer := 0;
  mac := M_IDLE;
  mac_half := 0;
  ack_view := false;
  write_view := 0;
endstartstate;

-- RESETS
rule "dsp reset asserted"
  !dsp_reset
==>
  dsp_reset := true;
  for h: half_t do fill[h] := FREE; endfor;
endrule;

rule "dsp reset released"
  dsp_reset
==>
  dsp_reset := false;
endrule;

rule "eth_tx reset asserted"
  !eth_reset
==>
  eth_reset := true;
  reset_seen := true;
  read_pointer := 0;
  mac := M_IDLE;
endrule;

rule "eth_tx reset released"
  eth_reset
==>
  eth_reset := false;
endrule;

-- DEFRAMER
rule "frame start"
  !dsp_reset & !exists h: half_t do fill[h] = FILLING endexists
==>
  if fill[0] = FREE & !owned[0] then
    fill[0] := FILLING;
  elsif fill[1] = FREE & !owned[1] then
    fill[1] := FILLING;
  endif;
endrule;

ruleset h: half_t do
  rule "frame complete"
    !dsp_reset & fill[h] = FILLING
  ==>
    if fill[1 - h] = WAITING then older := 1 - h; else older := h; endif;
    fill[h] := WAITING;
  endrule;

  rule "frame abandoned"
    !dsp_reset & fill[h] = FILLING
  ==>
    fill[h] := FREE;
  endrule;
endruleset;

-- DSP CLOCK EDGE: descriptor handshake, releases, flush
rule "dsp edge"
  true
==>
var
  take: boolean;
  selected: half_t;
begin
  selected := older;
  if fill[0] = WAITING & fill[1] != WAITING then selected := 0; endif;
  if fill[1] = WAITING & fill[0] != WAITING then selected := 1; endif;
  take := !dsp_reset & fill[selected] = WAITING & !request_view
          & used(write_pointer, read_view) < DEPTH;

  for h: half_t do
    if take & selected = h then
      owned[h] := true;
    elsif toggle_view[h] != toggle_last[h] | request_view then
      owned[h] := false;
    endif;
    toggle_last[h] := toggle_view[h];
  endfor;

  if request_view then
    write_pointer := 0;
  elsif take then
    memory[write_pointer % DEPTH] := selected;
    write_pointer := (write_pointer + 1) % POINTERS;
    fill[selected] := FREE;
  endif;
  ack := request_view;
endrule;

rule "dsp synchronizers"
  request_view != request | read_view != read_pointer
  | exists h: half_t do toggle_view[h] != toggle[h] endexists
==>
  request_view := request;
  read_view := read_pointer;
  for h: half_t do toggle_view[h] := toggle[h]; endfor;
endrule;

-- ETH_TX CLOCK EDGE: flush handshake and MAC
rule "eth_tx synchronizers"
  ack_view != ack | write_view != write_pointer
==>
  ack_view := ack;
  write_view := write_pointer;
endrule;

rule "eth_tx edge"
  true
==>
  if !eth_reset & flush_state = F_REQUEST & ack_view then
    reset_seen := false;
  endif;
  switch flush_state
    case F_IDLE:
      if reset_seen then flush_state := F_REQUEST; endif;
    case F_REQUEST:
      if ack_view & !reset_seen then flush_state := F_DROP; endif;
    case F_DROP:
      if !ack_view then flush_state := F_IDLE; endif;
  endswitch;
  request := flush_state = F_REQUEST;
endrule;

rule "mac takes descriptor"
  !eth_reset & mac = M_IDLE & flush_state = F_IDLE & !reset_seen
  & read_pointer != write_view
==>
  mac_half := memory[read_pointer % DEPTH];
  read_pointer := (read_pointer + 1) % POINTERS;
  mac := M_SEND;
endrule;

rule "mac releases"
  !eth_reset & mac = M_SEND
==>
  toggle[mac_half] := !toggle[mac_half];
  mac := M_IDLE;
endrule;

-- PROPERTIES
invariant "the MAC sends only a half it owns"
  mac = M_SEND -> owned[mac_half];

invariant "a half is never filled while the MAC owns it"
  forall h: half_t do fill[h] = FILLING -> !owned[h] endforall;

invariant "the FIFO never holds more than its depth"
  (flush_state = F_IDLE & !reset_seen) -> used(write_pointer, read_pointer) <= DEPTH;

invariant "every owned half is accounted for"
  forall h: half_t do
    owned[h] ->
      (in_fifo(h) | (mac = M_SEND & mac_half = h)
       | toggle[h] != toggle_last[h] | toggle_view[h] != toggle_last[h]
       | reset_seen | request | request_view | flush_state != F_IDLE)
  endforall;
