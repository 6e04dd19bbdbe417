#!/usr/bin/env bash
# ============================================================================
# cores.sh
# Holds make job slots for a multithreaded command
# ============================================================================
set -uo pipefail
export LC_ALL=C

usage() {
  echo "usage: scripts/cores.sh [--parallel] CORES COMMAND..." >&2
  exit 2
}

# ----------------------------------------------------------------------------
# Arguments
# ----------------------------------------------------------------------------

# A recipe that starts several commands at once gives each --parallel, so
# that each takes all its slots and none gives back the recipe's own slot.
parallel=0
if [ "${1:-}" = --parallel ]; then
  parallel=1
  shift
fi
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
for tool in flock timeout dd ps; do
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
# a second. The token reads have no time-out, because a read that times out
# as a token arrives can drop that token.
while true; do
  flock -x -w 1 "$server" && break
  [ $? -eq 1 ] || { echo "cores.sh: cannot lock $fifo" >&2; stop 2; }
done
while [ ${#held} -lt "$cores" ]; do
  if ! IFS= read -r -N 1 -u "$server" token; then
    echo "cores.sh: cannot read the job server $fifo" >&2
    stop 2
  fi
  held+=$token
done
flock -u "$server"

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
give_back
exit $status
