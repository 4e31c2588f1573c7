-- Configuration and status crossings between the fabric and core clocks,
-- with a reset of either domain at any time

const
  -- Revision A resets the core's status transmitter with the core reset,
  -- revision B with the fabric reset synchronized to the core clock.
  REVISION_B       : true;
  CORE_RESETS      : true;
  FABRIC_RESET_MIN : 4;
  CORE_RESET_MIN   : 19;
  QUIET_LIMIT      : 18;
  STATUS_LIMIT     : 12;
  RELEASE_LIMIT    : 5;
  PENDING_LIMIT    : 32;

type
  value_t : 0..1;
  copy_t  : 0..2;
  edges_t : 0..5;

var
  -- fabric domain
  fabric_reset     : boolean;
  fabric_reset_len : 0..FABRIC_RESET_MIN;
  value            : value_t;
  dirty            : boolean;
  cfg_req          : boolean;
  cfg_held         : value_t;
  cfg_ack_meta     : boolean;
  cfg_ack_sync     : boolean;
  status_req_meta  : boolean;
  status_req_sync  : boolean;
  status_ack       : boolean;
  status_copy_flag : boolean;
  status_copy_zero : boolean;

  -- core domain
  core_reset       : boolean;
  core_reset_len   : 0..CORE_RESET_MIN;
  cfg_req_meta     : boolean;
  cfg_req_sync     : boolean;
  cfg_ack          : boolean;
  copy             : copy_t;
  status_req       : boolean;
  status_held_flag : boolean;
  status_held_zero : boolean;
  status_ack_meta  : boolean;
  status_ack_sync  : boolean;
  fresh            : boolean;
  counters_zero    : boolean;
  link_reset_meta  : boolean;
  link_reset_sync  : boolean;

  cfg_ack_late     : boolean;
  status_req_late  : boolean;
  cfg_req_late     : boolean;
  status_ack_late  : boolean;
  link_reset_late  : boolean;

  -- the held data settles within one core period of being loaded
  cfg_settling     : boolean;
  status_settling  : boolean;
  core_edges       : edges_t;
  quiet            : 0..QUIET_LIMIT;
  pending_quiet    : 0..PENDING_LIMIT;

  -- Ghosts for the status bounds. A held snapshot is old once a fabric reset
  -- is asserted after it was loaded, and the copy is current when it holds a
  -- snapshot that is not old.
  status_held_old  : boolean;
  status_copy_now  : boolean;
  status_copy_old  : boolean;
  in_reset_edges   : 0..STATUS_LIMIT;
  released_edges   : 0..RELEASE_LIMIT;

const
  TORN : 2;

-- A synchronizer's first flop may resolve a change one edge late, but not
-- two edges running.
procedure sample(var flop : boolean; var held_back : boolean; input : boolean; late : boolean);
begin
  if flop != input & late & !held_back then
    held_back := true;
  else
    flop := input;
    held_back := false;
  end;
end;

function agree() : boolean;
begin
  return !fabric_reset & !core_reset & copy = value;
end;

startstate
begin
  fabric_reset := false;
  fabric_reset_len := 0;
  value := 0;
  dirty := false;
  cfg_req := false;
  cfg_held := 0;
  cfg_ack_meta := false;
  cfg_ack_sync := false;
  status_req_meta := false;
  status_req_sync := false;
  status_ack := false;
  status_copy_flag := false;
  status_copy_zero := false;
  core_reset := false;
  core_reset_len := 0;
  cfg_req_meta := false;
  cfg_req_sync := false;
  cfg_ack := false;
  copy := 0;
  status_req := false;
  status_held_flag := false;
  status_held_zero := false;
  status_ack_meta := false;
  status_ack_sync := false;
  fresh := false;
  counters_zero := false;
  link_reset_meta := false;
  link_reset_sync := false;
  cfg_ack_late := false;
  status_req_late := false;
  cfg_req_late := false;
  status_ack_late := false;
  link_reset_late := false;
  cfg_settling := false;
  status_settling := false;
  core_edges := 4;
  quiet := 0;
  pending_quiet := 0;
  status_held_old := false;
  status_copy_now := true;
  status_copy_old := false;
  in_reset_edges := 0;
  released_edges := RELEASE_LIMIT;
end;

-- Software
ruleset v : value_t do
  rule "register write"
    !fabric_reset
  ==>
  begin
    value := v;
    dirty := true;
    quiet := 0;
    pending_quiet := 0;
  end;
end;

-- Resets
rule "fabric reset asserted"
  !fabric_reset
==>
begin
  fabric_reset := true;
  fabric_reset_len := 0;
  quiet := 0;
  pending_quiet := 0;
  status_held_old := true;
end;

rule "fabric reset released"
  fabric_reset & fabric_reset_len = FABRIC_RESET_MIN
==>
begin
  fabric_reset := false;
  undefine fabric_reset_len;
end;

rule "core reset asserted"
  CORE_RESETS & !core_reset
==>
begin
  core_reset := true;
  core_reset_len := 0;
  quiet := 0;
  pending_quiet := 0;
end;

rule "core reset released"
  core_reset & core_reset_len = CORE_RESET_MIN
==>
begin
  core_reset := false;
  undefine core_reset_len;
end;

-- Clock edges: four or five core edges fall in every fabric period
ruleset late_ack : boolean; late_req : boolean; late_reset : boolean do
  rule "fabric edge"
    core_edges >= 4 & !late_reset
  ==>
  var
    loaded : boolean;
    taken  : boolean;
  begin
    loaded := dirty & !cfg_req & !cfg_ack_sync;
    taken := status_req_sync & !status_ack;

    -- configuration transmitter, whose held data loads in its reset too
    if loaded then
      cfg_held := value;
      cfg_settling := true;
    end;

    if fabric_reset then
      value := 0;
      dirty := true;
      cfg_req := false;
      status_ack := false;
      status_copy_flag := false;
      status_copy_zero := false;
      status_copy_now := false;
      status_copy_old := false;
      if fabric_reset_len < FABRIC_RESET_MIN then
        fabric_reset_len := fabric_reset_len + 1;
      end;
    else
      -- the flag is read from the copy taken by the previous transfer
      if taken & status_copy_flag then
        dirty := true;
      elsif loaded then
        dirty := false;
      end;

      if loaded then
        assert !(cfg_req_meta & cfg_req_sync & cfg_ack) "request rises again before the receiver saw it fall";
        cfg_req := true;
      elsif cfg_ack_sync then
        cfg_req := false;
      end;

      -- status receiver
      if taken then
        assert !status_settling "status taken while its data settles";
        status_ack := true;
        status_copy_flag := status_held_flag;
        status_copy_zero := status_held_zero;
        status_copy_now := !status_held_old;
        status_copy_old := status_held_old;
      elsif !status_req_sync then
        status_ack := false;
      end;
    end;

    cfg_ack_sync := cfg_ack_meta;
    sample(cfg_ack_meta, cfg_ack_late, cfg_ack, late_ack);
    status_req_sync := status_req_meta;
    sample(status_req_meta, status_req_late, status_req, late_req);
    status_settling := false;
    core_edges := 0;
    if fabric_reset | core_reset then
      quiet := 0;
      pending_quiet := 0;
    else
      if quiet < QUIET_LIMIT then
        quiet := quiet + 1;
      end;
      if pending_quiet < PENDING_LIMIT then
        pending_quiet := pending_quiet + 1;
      end;
    end;

    -- bounds of the status copy
    if fabric_reset | !counters_zero | !core_reset then
      in_reset_edges := 0;
    elsif in_reset_edges < STATUS_LIMIT then
      in_reset_edges := in_reset_edges + 1;
    end;
    if fabric_reset then
      released_edges := 0;
    elsif released_edges < RELEASE_LIMIT then
      released_edges := released_edges + 1;
    end;
  end;

  rule "core edge"
    core_edges < 5
  ==>
  var
    taken       : boolean;
    loaded      : boolean;
    link_reset  : boolean;
  begin
    if REVISION_B then
      link_reset := link_reset_sync;
    else
      link_reset := core_reset;
    end;

    -- configuration receiver
    if core_reset then
      cfg_ack := false;
      copy := 0;
    else
      taken := cfg_req_sync & !cfg_ack;
      if taken then
        cfg_ack := true;
        if cfg_settling then
          copy := TORN;
        else
          copy := cfg_held;
        end;
      elsif !cfg_req_sync then
        cfg_ack := false;
      end;
    end;

    -- status transmitter, whose held data loads in its reset too, as in the RTL
    loaded := !status_req & !status_ack_sync;
    if loaded then
      status_held_flag := fresh;
      status_held_zero := counters_zero;
      status_held_old := false;
      status_settling := true;
    end;
    if link_reset then
      status_req := false;
    elsif loaded then
      assert !(status_req_meta & status_req_sync & status_ack) "status request rises again before the receiver saw it fall";
      status_req := true;
    elsif status_ack_sync then
      status_req := false;
    end;

    -- counters and the fresh-reset flag
    if core_reset then
      fresh := true;
      counters_zero := true;
      if core_reset_len < CORE_RESET_MIN then
        core_reset_len := core_reset_len + 1;
      end;
    else
      if loaded then
        fresh := false;
      end;
      counters_zero := false;
      in_reset_edges := 0;
    end;

    cfg_req_sync := cfg_req_meta;
    sample(cfg_req_meta, cfg_req_late, cfg_req, late_req);
    status_ack_sync := status_ack_meta;
    sample(status_ack_meta, status_ack_late, status_ack, late_ack);
    link_reset_sync := link_reset_meta;
    sample(link_reset_meta, link_reset_late, fabric_reset, late_reset);
    cfg_settling := false;
    core_edges := core_edges + 1;
  end;
end;

invariant "core never takes a torn configuration"
  copy != TORN;

invariant "copies agree within the configuration bound"
  quiet = QUIET_LIMIT -> copy = value;

invariant "CFG_PENDING clears within its bound"
  pending_quiet = PENDING_LIMIT -> !(dirty | cfg_req | cfg_ack_sync);

invariant "reads in a core reset show its cleared counters within the status bound"
  in_reset_edges = STATUS_LIMIT -> status_copy_zero;

invariant "reads after a fabric reset show a current snapshot"
  released_edges = RELEASE_LIMIT -> status_copy_now;

invariant "reads after a fabric reset never show a snapshot from before it"
  REVISION_B -> !status_copy_old;

liveness "copies agree once resets and writes stop"
  agree() & !dirty & !cfg_req & !cfg_ack & !fresh & !status_copy_flag;
