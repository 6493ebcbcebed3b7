const
  DATA_VLS: 1;
  VL15: DATA_VLS;
  MODULUS: 8;
  WINDOW: 4;
  PARTITION: 2;
  MAX_CREDITS: 2;
  OUTSTANDING: 2;
  FC_STAGES: 4;
  FC_DEADLINE: 8;

  -- cycles after a grant at the port in which the class is not granted again
  MASK_CYCLES: 3;

  -- the crossbar shows the next head at the latest this many cycles after the grant
  REFRESH_CYCLES: 2;

  -- flow-control packets decoded while the link is not up leave the counters alone
  FC_GATED_BY_LINK: true;

  -- crossbar moves: keep the port, show a head of 1..MAX_CREDITS, or withdraw
  KEEP: 0;
  WITHDRAW: MAX_CREDITS + 1;

type
  vl_t: 0..DATA_VLS-1;
  class_t: 0..DATA_VLS;
  count_t: 0..MODULUS-1;
  credits_t: 1..MAX_CREDITS;
  occupancy_t: 0..PARTITION;
  age_t: 0..FC_DEADLINE;
  move_t: KEEP..WITHDRAW;

  stage_t: record
    valid: boolean;
    vl: vl_t;
    fccl: count_t;
    age: age_t;
  end;

  -- port sample of one class, with the ghost flag of a head already granted
  request_t: record
    valid: boolean;
    credits: credits_t;
    stale: boolean;
  end;

var
  -- crossbar port, as driven in the current cycle
  port: array [class_t] of request_t;
  refresh_age: array [class_t] of 0..REFRESH_CYCLES;

  -- block registers
  request: array [class_t] of request_t;
  grant_valid: boolean;
  grant_class: class_t;
  mask: array [class_t] of 0..MASK_CYCLES;
  outstanding: 0..OUTSTANDING;
  granted: array [vl_t] of count_t;
  fccl: array [vl_t] of count_t;
  init: array [vl_t] of boolean;
  eligible: array [vl_t] of boolean;
  stage: array [1..FC_STAGES] of stage_t;
  next_vl: vl_t;

  -- ghosts
  fresh: array [vl_t] of age_t;
  data_grant: boolean;

  -- link state at each end
  link_up: boolean;
  far_up: boolean;

  -- far end receive side per data VL, packets counted on arrival at the grant
  far_abr: array [vl_t] of count_t;
  far_occupied: array [vl_t] of occupancy_t;

function distance(high: count_t; low: count_t): count_t;
begin
  return (high + MODULUS - low) % MODULUS;
end;

function far_fccl(v: vl_t): count_t;
begin
  return (far_abr[v] + PARTITION - far_occupied[v]) % MODULUS;
end;

-- the head shown in the next cycle is already granted
function granted_head(c: class_t): boolean;
begin
  return port[c].stale | (grant_valid & grant_class = c);
end;

procedure clear_stage(i: 1..FC_STAGES);
begin
  stage[i].valid := false;
  undefine stage[i].vl;
  undefine stage[i].fccl;
  undefine stage[i].age;
end;

procedure restart_counters();
begin
  for v: vl_t do
    granted[v] := 0;
    fccl[v] := 0;
    init[v] := false;
    eligible[v] := false;
    fresh[v] := 0;
  end;
end;

startstate "reset"
begin
  for c: class_t do
    port[c].valid := false;
    undefine port[c].credits;
    port[c].stale := false;
    refresh_age[c] := 0;
    request[c].valid := false;
    undefine request[c].credits;
    request[c].stale := false;
    mask[c] := 0;
  end;
  grant_valid := false;
  undefine grant_class;
  outstanding := 0;
  restart_counters();
  for i: 1..FC_STAGES do
    clear_stage(i);
  end;
  next_vl := 0;
  data_grant := false;
  link_up := false;
  far_up := false;
  for v: vl_t do
    far_abr[v] := 0;
    far_occupied[v] := 0;
  end;
end;

-- one core cycle: the clock edge, then the inputs of the next cycle

ruleset data_move: move_t; vl15_move: move_t; pop: 0..DATA_VLS; free: 0..DATA_VLS;
        eop: boolean; event: 0..3 do
  rule "core cycle"
    (data_move = KEEP | data_move = WITHDRAW | !port[0].valid | granted_head(0))
    & (data_move != WITHDRAW | granted_head(0))
    & (vl15_move = KEEP | vl15_move = 1 & (!port[VL15].valid | granted_head(VL15))
       | vl15_move = WITHDRAW & granted_head(VL15))
    & (pop = DATA_VLS | far_up & forall i: 1..FC_STAGES do !stage[i].valid end)
    & (free = DATA_VLS | far_occupied[free] > 0)
    & (!eop | outstanding > (grant_valid ? 1 : 0))
    & (event != 1 | link_up)
    & (event != 2 | far_up)
    & (event != 3 | (!link_up & !far_up & forall i: 1..FC_STAGES do !stage[i].valid end))
  ==>
  var
    choice: class_t;
    found: boolean;
    next_granted: array [vl_t] of count_t;
    v: vl_t;
    move: move_t;
  begin
    -- arbiter, on the registered request
    found := false;
    undefine choice;
    if link_up & outstanding < OUTSTANDING then
      if request[VL15].valid & mask[VL15] = 0 then
        found := true;
        choice := VL15;
      else
        for k: 0..DATA_VLS-1 do
          v := (next_vl + k) % DATA_VLS;
          if !found & request[v].valid & mask[v] = 0 & eligible[v] then
            found := true;
            choice := v;
          end;
        end;
      end;
    end;

    -- grant checks and counters
    for u: vl_t do
      next_granted[u] := granted[u];
    end;
    data_grant := false;
    if found then
      assert !request[choice].stale "head packet granted twice";
      if choice < DATA_VLS then
        data_grant := true;
        assert far_occupied[choice] + request[choice].credits <= PARTITION "grant without credit";
        next_granted[choice] := (granted[choice] + request[choice].credits) % MODULUS;
        if far_up then
          far_abr[choice] := (far_abr[choice] + request[choice].credits) % MODULUS;
          far_occupied[choice] := far_occupied[choice] + request[choice].credits;
        end;
        next_vl := (choice + 1) % DATA_VLS;
      end;
    end;

    -- eligibility register, from the same port sample as the request register
    for u: vl_t do
      if fresh[u] > 0 then
        assert fresh[u] + 1 <= FC_DEADLINE "flow-control update late";
        fresh[u] := 0;
      end;
      if port[u].valid then
        eligible[u] := init[u] & distance(fccl[u], (next_granted[u] + port[u].credits) % MODULUS) <= WINDOW;
      else
        eligible[u] := false;
      end;
      granted[u] := next_granted[u];
    end;

    -- FCCL register from the decode stage
    if stage[FC_STAGES].valid & (link_up | !FC_GATED_BY_LINK) then
      fccl[stage[FC_STAGES].vl] := stage[FC_STAGES].fccl;
      init[stage[FC_STAGES].vl] := true;
      fresh[stage[FC_STAGES].vl] := stage[FC_STAGES].age + 1;
    end;

    -- pop, delineation, realignment, LPCRC check and decode
    for i := FC_STAGES to 2 by -1 do
      if stage[i-1].valid then
        stage[i] := stage[i-1];
        stage[i].age := stage[i-1].age + 1;
      else
        clear_stage(i);
      end;
    end;
    if pop < DATA_VLS then
      stage[1].valid := true;
      stage[1].vl := pop;
      stage[1].fccl := far_fccl(pop);
      stage[1].age := 1;
    else
      clear_stage(1);
    end;

    -- request register
    for c: class_t do
      request[c] := port[c];
      if mask[c] > 0 then
        mask[c] := mask[c] - 1;
      end;
    end;

    -- crossbar sees the grant at its port and drives the next cycle
    for c: class_t do
      if port[c].stale & refresh_age[c] < REFRESH_CYCLES then
        refresh_age[c] := refresh_age[c] + 1;
      end;
    end;
    if grant_valid then
      port[grant_class].stale := true;
      refresh_age[grant_class] := 1;
    end;
    for c: class_t do
      move := (c = VL15 ? vl15_move : data_move);
      if move != KEEP then
        port[c].valid := move != WITHDRAW;
        if move = WITHDRAW then
          undefine port[c].credits;
        else
          port[c].credits := move;
        end;
        port[c].stale := false;
        refresh_age[c] := 0;
      end;
    end;

    -- grant register and outstanding grants
    if eop then
      outstanding := outstanding - 1;
    end;
    grant_valid := found;
    if found then
      grant_class := choice;
      mask[choice] := MASK_CYCLES;
      outstanding := outstanding + 1;
    else
      undefine grant_class;
    end;

    -- far end reads
    if free < DATA_VLS then
      far_occupied[free] := far_occupied[free] - 1;
    end;

    -- link events: 1 near end down, 2 far end down, 3 up
    if event = 1 then
      link_up := false;
      restart_counters();
      for i: 1..FC_STAGES do
        clear_stage(i);
      end;
    end;
    if event = 2 then
      far_up := false;
      for u: vl_t do
        far_abr[u] := 0;
      end;
    end;
    if event = 3 then
      link_up := true;
      far_up := true;
    end;
  end;
end;

-- the crossbar keeps to its refresh time
assume "crossbar refresh time"
  forall c: class_t do !(port[c].stale & refresh_age[c] >= REFRESH_CYCLES) end;

-- properties

invariant "counters restart while the link is down"
  link_up | forall v: vl_t do granted[v] = 0 end;

liveness "a data packet can always be granted"
  data_grant;
