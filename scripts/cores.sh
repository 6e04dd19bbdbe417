#!/usr/bin/env bash
# ============================================================================
# cores.sh
# Holds make job slots for a multithreaded command
# ============================================================================
set -uo pipefail
export LC_ALL=C

usage() {
  echo "usage: scripts/cores.sh [--parallel] [--first | --ahead] CORES COMMAND..." >&2
  exit 2
}

# ----------------------------------------------------------------------------
# Arguments
# ----------------------------------------------------------------------------

# A recipe that starts several commands at once gives each --parallel, so
# that each takes all its slots and none gives back the recipe's own slot.
# A flow stage gives --first and a sign-off --ahead: see "Flow stages
# first" below.
parallel=0
first=0
ahead=0
while true; do
  case ${1:-} in
    --parallel) parallel=1; shift ;;
    --first)    first=1; shift ;;
    --ahead)    ahead=1; shift ;;
    *)          break ;;
  esac
done
[ $# -ge 2 ] || usage
cores=$1
shift
[[ $cores =~ ^[1-9][0-9]*$ ]] || usage

# ----------------------------------------------------------------------------
# Job server
# ----------------------------------------------------------------------------

# Variables given on the make command line follow a lone "--".
flags=" ${MAKEFLAGS:-} "
flags=${flags%% -- *}
fifo=""
other_server=0
slots=0
for word in $flags; do
  case $word in
    --jobserver-auth=fifo:*) fifo=${word#--jobserver-auth=fifo:}; other_server=0 ;;
    --jobserver-auth=*)      fifo="";                             other_server=1 ;;
    -j[0-9]*)                slots=${word#-j} ;;
  esac
done

# Outside a parallel make the command runs as it is.
if [ -z "$fifo" ] && [ $other_server -eq 0 ]; then
  exec "$@"
fi
if [ -z "$fifo" ]; then
  echo "cores.sh: the make job server is not a fifo, run make with --jobserver-style=fifo" >&2
  exit 2
fi
if [ ! -p "$fifo" ]; then
  echo "cores.sh: no job server fifo $fifo" >&2
  exit 2
fi
for tool in flock timeout dd ps stat; do
  command -v $tool > /dev/null || { echo "cores.sh: missing $tool" >&2; exit 2; }
done

# The command runs as if outside make, so that a make started inside it,
# such as Verilator's, keeps to its own -j.
unset MAKEFLAGS MFLAGS

# Slots above the server's size could never be had.
if [ "$slots" -gt 1 ] && [ "$cores" -gt $((slots - 1)) ]; then
  echo "cores.sh: $cores cores asked of a job server of $slots slots, $((slots - 1)) held" >&2
  cores=$((slots - 1))
fi
if [ $parallel -eq 0 ] && [ "$cores" -eq 1 ]; then
  exec "$@"
fi

# ----------------------------------------------------------------------------
# Flow stages first
# ----------------------------------------------------------------------------

# The flow stages form the longest chain of a release build, and a check of
# four threads or a sign-off of eight that took the slots just freed by one
# stage would hold up the next for as long as it runs. Three rules keep the
# chain moving:
#   - a command without --first takes no slot while a --first command
#     waits, nor for a minute after one has ended, which covers the time
#     that make takes to hash the next stage's inputs and start it;
#   - while the file named by CORES_FLOW_PENDING exists (make signoff keeps
#     it until the last flow stage has ended), a command without --first
#     starts only if CORES_FLOW_SLOTS slots, less those that --first
#     commands hold, stay free after it has taken its own, so a flow stage
#     and make's own start of it always find their slots;
#   - such a command never waits on the job server: it gathers its slots
#     from those that are free, for ten seconds at most (see "Slots").
# The marks are files beside the job server's fifo: wait.PID while a
# --first command waits, running.PID with the slots it holds, ended.PID
# with the time it ended.
marks="$fifo.first"
mkdir -p "$marks" 2>/dev/null || { echo "cores.sh: cannot make $marks" >&2; exit 2; }
FIRST_HOLD_SECONDS=60
flow_pending=${CORES_FLOW_PENDING:-}
flow_slots=${CORES_FLOW_SLOTS:-0}
[[ $flow_slots =~ ^[0-9]+$ ]] || { echo "cores.sh: CORES_FLOW_SLOTS must be a count" >&2; exit 2; }

first_pending() {
  local mark pid now age
  now=$(date +%s)
  for mark in "$marks"/wait.* "$marks"/ended.*; do
    [ -e "$mark" ] || continue
    pid=${mark##*.}
    case $mark in
      */wait.*)
        [ "$pid" = $$ ] && continue
        kill -0 "$pid" 2>/dev/null && return 0
        rm -f "$mark" ;;
      */ended.*)
        age=$(( now - $(stat -c %Y "$mark" 2>/dev/null || echo 0) ))
        [ $age -lt $FIRST_HOLD_SECONDS ] && return 0
        rm -f "$mark" ;;
    esac
  done
  return 1
}

# A sign-off (--ahead) is not a flow stage, and keeps to the rules above,
# but no other command that is not a flow stage takes a slot while it
# waits. A sign-off takes six or eight slots for most of an hour, and
# among checks of four that run for up to half an hour each it would
# otherwise seldom find its slots free at once. Its mark is ahead.PID.
ahead_pending() {
  local mark pid
  for mark in "$marks"/ahead.*; do
    [ -e "$mark" ] || continue
    pid=${mark##*.}
    [ "$pid" = $$ ] && continue
    kill -0 "$pid" 2>/dev/null && return 0
    rm -f "$mark"
  done
  return 1
}

# Slots that --first commands hold now
first_held() {
  local mark pid count total=0
  for mark in "$marks"/running.*; do
    [ -e "$mark" ] || continue
    pid=${mark##*.}
    if kill -0 "$pid" 2>/dev/null; then
      count=$(cat "$mark" 2>/dev/null)
      [[ $count =~ ^[0-9]+$ ]] && total=$((total + count))
    else
      rm -f "$mark"
    fi
  done
  echo $total
}

# Slots to leave free: CORES_FLOW_SLOTS less what --first commands hold,
# while the flow is pending.
flow_reserve() {
  local held_first=$1
  if [ -z "$flow_pending" ] || [ ! -e "$flow_pending" ] || [ "$flow_slots" -eq 0 ]; then
    echo 0
  elif [ "$held_first" -ge "$flow_slots" ]; then
    echo 0
  else
    echo $((flow_slots - held_first))
  fi
}

# Commands without --first take turns by age, so that a sign-off of six
# slots is not kept waiting for ever by checks of four that keep taking
# slots as they come free: one that has waited AGE_SECONDS or more goes
# before every younger one, which takes no slot meanwhile, as long as its
# slots can be free beside those of the flow stages (no more than the job
# server's slots, less one for make, less what --first commands hold and
# what they need kept free). Slots held by recipes that are not commands
# of this wrapper are not known here, so a turn lasts URGENT_SECONDS at
# most: a command that has not got its slots by then waits again from the
# back, and the others go on. The marks are low.PID, holding the time the
# command began to wait and its slots.
AGE_SECONDS=120
URGENT_SECONDS=60

# low_limit: the most slots that a command without --first can have now
low_limit() {
  local held_first
  held_first=$(first_held)
  if [ "$slots" -le 1 ]; then
    echo 1000000
  else
    echo $((slots - 1 - held_first - $(flow_reserve "$held_first")))
  fi
}

older_low_waiting() {
  local mark pid since need now limit
  now=$(date +%s)
  limit=$(low_limit)
  for mark in "$marks"/low.*; do
    [ -e "$mark" ] || continue
    pid=${mark##*.}
    [ "$pid" = $$ ] && continue
    if ! kill -0 "$pid" 2>/dev/null; then
      rm -f "$mark"
      continue
    fi
    read -r since need < "$mark" 2>/dev/null || continue
    [[ $since =~ ^[0-9]+$ && $need =~ ^[0-9]+$ ]] || continue
    if [ "$since" -lt "$waiting_since" ] && [ $((now - since)) -ge $AGE_SECONDS ] && [ "$need" -le "$limit" ]; then
      return 0
    fi
  done
  return 1
}

# ----------------------------------------------------------------------------
# Slots
# ----------------------------------------------------------------------------

exec {server}<>"$fifo" || { echo "cores.sh: cannot open $fifo" >&2; exit 2; }

held=""
lent=0
child=""

# Every token read is written back, except one that stands for the lent slot.
give_back() {
  local tokens=$held
  if [ $lent -eq 1 ]; then
    if [ -n "$tokens" ]; then
      tokens=${tokens:1}
    else
      timeout 5 dd bs=1 count=1 status=none <&"$server" > /dev/null 2>&1 \
        || echo "cores.sh: the lent slot was not taken back, the job server has one too many" >&2
    fi
  fi
  [ -n "$tokens" ] && printf '%s' "$tokens" >&"$server"
  held=""
  lent=0
}

# The whole tree is stopped, because neither a timer nor timeout(1) in its
# own process group would pass the signal on.
descendants() {
  local pid
  for pid in $(ps -o pid= --ppid "$1"); do
    echo "$pid"
    descendants "$pid"
  done
}

stop() {
  trap '' INT TERM HUP
  if [ -n "$child" ]; then
    kill -TERM "$child" $(descendants "$child") 2>/dev/null
    wait "$child"
  fi
  give_back
  rm -f "$marks/wait.$$" "$marks/running.$$" "$marks/low.$$" "$marks/ahead.$$"
  exit "$1"
}
trap 'stop 129' HUP
trap 'stop 130' INT
trap 'stop 143' TERM

# The job's own slot is given back while the wrapper waits. Otherwise a
# make full of waiting wrappers would hold every slot and none could start.
if [ $parallel -eq 0 ]; then
  printf '+' >&"$server"
  lent=1
fi

# Slots are taken under a lock, so that two wrappers never each hold part
# of what they need. The lock is polled, so that a signal is handled within
# a second. A token is read only when one is there (read -t 0 first), since
# a read that times out as a token arrives can drop that token, except by a
# --first command, which waits on the job server under the lock. A command
# without --first gathers its slots for at most GATHER_SECONDS: one that
# finds a --first command pending, or does not gather its slots in that
# time, gives back what it has read, lets go of the lock and tries again
# one to three seconds later. So a command that waits for slots never
# holds the lock, and with it every other command, for longer than that.
GATHER_SECONDS=10
waiting_since=$(date +%s)
if [ $first -eq 1 ]; then
  : > "$marks/wait.$$"
elif [ $ahead -eq 1 ]; then
  : > "$marks/ahead.$$"
else
  echo "$waiting_since $cores" > "$marks/low.$$"
fi
while true; do
  if [ $first -eq 0 ] && [ $ahead -eq 0 ] && [ $(( $(date +%s) - waiting_since )) -ge $((AGE_SECONDS + URGENT_SECONDS)) ]; then
    waiting_since=$(date +%s)
    echo "$waiting_since $cores" > "$marks/low.$$"
  fi
  if [ $first -eq 0 ] && first_pending; then
    sleep 1
    continue
  fi
  if [ $first -eq 0 ] && [ $ahead -eq 0 ] && { ahead_pending || older_low_waiting; }; then
    sleep 1
    continue
  fi
  flock -x -w 1 "$server"
  case $? in
    0) ;;
    1) continue ;;
    *) echo "cores.sh: cannot lock $fifo" >&2; stop 2 ;;
  esac
  reserve=0
  [ $first -eq 0 ] && reserve=$(flow_reserve "$(first_held)")
  deadline=$((SECONDS + GATHER_SECONDS))
  yielded=0
  while [ ${#held} -lt $((cores + reserve)) ]; do
    if [ $first -eq 0 ] && ! read -t 0 -u "$server"; then
      if [ $SECONDS -ge $deadline ] || first_pending; then
        yielded=1
        break
      fi
      sleep 0.2
      continue
    fi
    if ! IFS= read -r -N 1 -u "$server" token; then
      echo "cores.sh: cannot read the job server $fifo" >&2
      flock -u "$server"
      stop 2
    fi
    held+=$token
    if [ $first -eq 0 ] && first_pending; then
      yielded=1
      break
    fi
  done
  if [ $yielded -eq 1 ]; then
    printf '%s' "$held" >&"$server"
    held=""
  elif [ $reserve -gt 0 ]; then
    printf '%s' "${held:0:$reserve}" >&"$server"
    held=${held:$reserve}
  fi
  flock -u "$server"
  [ $yielded -eq 0 ] && break
  sleep $((1 + RANDOM % 3))
done
rm -f "$marks/wait.$$" "$marks/low.$$" "$marks/ahead.$$"
[ $first -eq 1 ] && echo "$cores" > "$marks/running.$$"

# ----------------------------------------------------------------------------
# Command
# ----------------------------------------------------------------------------

# A command started in the background would read from /dev/null, so it is
# given the wrapper's own input.
exec {input}<&0
"$@" <&"$input" {input}<&- {server}>&- &
child=$!
wait "$child"
status=$?
child=""
[ $first -eq 1 ] && { : > "$marks/ended.$$"; rm -f "$marks/running.$$"; }
give_back
exit $status
