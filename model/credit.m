const
  -- known design errors that the checks must find:
  --   1  credit counters reset to the queue size
  --   2  stall register loaded from the present counters (no DR-8)
  --   3  stall register resets low
  --   4  initial credits returned beside freed entries, with no owed count
  --   5  a register read and a drain request sent in one cycle
  --   6  ECO B stall judged on the present counters
  --   7  ECO B stall judged on the group leaving at the edge, not the next one
  --   8  ECO B stall asks one credit of each slice that the next group
  --      addresses, not the number of its slots
  FAULT : 0;
  -- stall rule: 0 base, 1 ECO B
  ECO : 0;
  SLICES : 2;
  LANES : 2;
  QUEUE : 12;
  SWEEP : 4;
  LATENCY : 1;

type
  slice_t : 0..SLICES-1;
  credit_t : 0..QUEUE;
  lane_t : 0..LANES;
  sweep_t : 0..SWEEP;
  stage_t : 1..LATENCY;
  request_t : enum { NO_REQUEST, DRAIN_REQUEST, READ_REQUEST, BOTH_REQUESTS };

  slice_state : record
    sweep : sweep_t;
    input : lane_t;
    occupancy : credit_t;
    owed : credit_t;
    credit_return : lane_t;
  end;

var
  credits : array [slice_t] of credit_t;
  stall : boolean;
  outbound : array [slice_t] of lane_t;
  waiting : array [slice_t] of lane_t;
  returned : array [slice_t] of boolean;
  slice : array [slice_t] of slice_state;
  drain_path : array [stage_t] of boolean;
  read_path : array [stage_t] of boolean;
  reset_seen : boolean;

function outstanding(s : slice_t) : 0..3*QUEUE;
begin
  return credits[s] + outbound[s] + slice[s].input + slice[s].occupancy
    + slice[s].owed + slice[s].credit_return;
end;

-- the top only talks to slices once every sweep has ended
function core_ready() : boolean;
begin
  return forall s : slice_t do returned[s] end;
end;

procedure core_reset();
begin
  for s : slice_t do
    if FAULT = 1 then
      credits[s] := QUEUE;
    else
      credits[s] := 0;
    end;
    outbound[s] := 0;
    waiting[s] := 0;
    returned[s] := false;
    slice[s].sweep := SWEEP;
    slice[s].input := 0;
    slice[s].occupancy := 0;
    slice[s].owed := 0;
    slice[s].credit_return := 0;
  end;
  stall := FAULT != 3;
  for stage : stage_t do
    drain_path[stage] := false;
    read_path[stage] := false;
  end;
end;

startstate "core reset"
  core_reset();
  reset_seen := false;
end;

-- one core reset in mid-traffic, so that liveness still means something
rule "core reset during traffic"
  !reset_seen
==>
begin
  core_reset();
  reset_seen := true;
end;

-- the ECO B variant sends no drain or register requests. The stall rule does
-- not reach the response bus, the base variant checks it, and with it the
-- ECO B variant does not end within the time limit
ruleset size : lane_t; first : slice_t; split : lane_t;
        leave_0 : lane_t; leave_1 : lane_t; request : request_t do
  rule "clock edge"
    (size = 0 -> first = 0 & split = 0)
    & (size > 0 -> split >= 1 & split <= size)
    & (size = 0 | !stall)
    & leave_0 <= slice[0].occupancy
    & leave_1 <= slice[1].occupancy
    & (request = NO_REQUEST | (ECO = 0 & core_ready()))
    & (request != BOTH_REQUESTS | FAULT = 5)
  ==>
  var
    entering : array [slice_t] of lane_t;
    taken : array [slice_t] of lane_t;
    leave : array [slice_t] of lane_t;
    next_credits : array [slice_t] of 0..2*QUEUE;
    freed : 0..2*QUEUE;
    owed : 0..3*QUEUE;
    go_drain : boolean;
    go_read : boolean;
  begin
    -- group split over one or two slices
    for s : slice_t do
      entering[s] := 0;
    end;
    if size > 0 then
      entering[first] := split;
      entering[(first + 1) % SLICES] := size - split;
    end;

    -- with ECO B the group waits a cycle in the group register, where the
    -- stall can see it, and holds there while stalled
    for s : slice_t do
      if ECO = 0 then
        taken[s] := entering[s];
      elsif stall then
        taken[s] := 0;
      else
        taken[s] := waiting[s];
      end;
    end;
    leave[0] := leave_0;
    leave[1] := leave_1;

    -- top counters and the stall register
    for s : slice_t do
      if credits[s] < taken[s] then
        error "group sent without credits (counter underflow)";
      end;
      next_credits[s] := credits[s] - taken[s] + slice[s].credit_return;
      if next_credits[s] > QUEUE then
        error "credit return would exceed the queue size";
      end;
      if slice[s].credit_return > 0 then
        returned[s] := true;
      end;
    end;
    if ECO = 0 then
      if FAULT = 2 then
        stall := exists s : slice_t do credits[s] < LANES end;
      else
        stall := exists s : slice_t do next_credits[s] < LANES end;
      end;
    else
      for s : slice_t do
        if stall then
          entering[s] := waiting[s];
        end;
      end;
      if FAULT = 6 then
        stall := exists s : slice_t do entering[s] > credits[s] end;
      elsif FAULT = 7 then
        stall := exists s : slice_t do waiting[s] > next_credits[s] end;
      elsif FAULT = 8 then
        stall := exists s : slice_t do entering[s] > 0 & next_credits[s] = 0 end;
      else
        stall := exists s : slice_t do entering[s] > next_credits[s] end;
      end;
      stall := stall | !core_ready();
      for s : slice_t do
        waiting[s] := entering[s];
      end;
    end;

    -- slices: pins, queue, crossbar, credit return
    for s : slice_t do
      alias here : slice[s] do
        if outbound[s] > 0 & here.sweep > 0 then
          error "update reached a slice during its clear sweep";
        end;
        if here.occupancy + here.input > QUEUE then
          error "update arrived at a full queue";
        end;
        here.occupancy := here.occupancy - leave[s] + here.input;
        here.input := outbound[s];

        freed := leave[s];
        owed := here.owed;
        if here.sweep = 1 then
          owed := owed + QUEUE;
        end;
        if FAULT = 4 then
          if owed > LANES then
            here.credit_return := LANES;
          else
            here.credit_return := owed;
          end;
          here.owed := owed - here.credit_return;
          if here.credit_return + freed > LANES then
            error "credit return above the lane count";
          end;
          here.credit_return := here.credit_return + freed;
        else
          owed := owed + freed;
          if owed > LANES then
            here.credit_return := LANES;
          else
            here.credit_return := owed;
          end;
          here.owed := owed - here.credit_return;
        end;
        if here.sweep > 0 then
          here.sweep := here.sweep - 1;
        end;
      end;
    end;

    -- distributor output registers
    for s : slice_t do
      credits[s] := next_credits[s];
      outbound[s] := taken[s];
    end;

    -- response bus of slice 0: a register read goes ahead of a drain
    go_read := request = READ_REQUEST | request = BOTH_REQUESTS;
    go_drain := request = DRAIN_REQUEST | (request = BOTH_REQUESTS & FAULT = 5);
    if (go_read | go_drain) & slice[0].sweep > 0 then
      error "request reached a slice during its clear sweep";
    end;
    if drain_path[LATENCY] & read_path[LATENCY] then
      error "drain word and register data on rsp_data in one cycle";
    end;
    for stage : stage_t do
      if stage < LATENCY then
        drain_path[LATENCY - stage + 1] := drain_path[LATENCY - stage];
        read_path[LATENCY - stage + 1] := read_path[LATENCY - stage];
      end;
    end;
    drain_path[1] := go_drain;
    read_path[1] := go_read;
  end;
end;

invariant "no more credits than queue entries"
  forall s : slice_t do outstanding(s) <= QUEUE end;

invariant "every credit accounted for after the sweep"
  forall s : slice_t do slice[s].sweep = 0 -> outstanding(s) = QUEUE end;

cover "group across the slice boundary" outbound[0] > 0 & outbound[1] > 0;
cover "queue full" slice[0].occupancy = QUEUE;
-- with ECO B the first group waits an edge in the group register, so its
-- entries leave the queue after the 12 initial credits have gone back
cover "initial return overlaps freed entries" ECO = 1 | (slice[0].owed > 0 & slice[0].occupancy > 0);
cover "stall with a group in flight" stall & outbound[0] > 0;
cover "group held while stalled" ECO = 0 | (stall & waiting[0] > 0 & core_ready());
cover "group sent while the other slice is full" ECO = 0 | (outbound[1] > 0 & slice[0].occupancy = QUEUE);

liveness "every credit comes home"
  forall s : slice_t do credits[s] = QUEUE end;
