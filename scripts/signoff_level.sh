#!/bin/bash
# Usage: scripts/signoff_level.sh NAME CONFIG INPUT...
set -u
name=$1
config=$2
shift 2
folder=build/signoff
stamp=$folder/$name.inputs
log=$folder/$name.log
mkdir -p $folder

# INPUTS
# The content of every file that the level's run reads, the command's version
# and options, and the level's own open items. A missing input stops here.
current=$(mktemp)
if ! { signoff --version && echo "options ${SIGNOFF_OPTIONS:-}" && sha256sum "$@" \
    && { grep -h "^$name:" signoff/pending tb/pending 2>/dev/null || true; }; } > $current; then
  echo "$name: an input of the sign-off run is missing"
  rm -f $current
  exit 1
fi

# RESUME
# A level whose inputs are as at its last finished run keeps that run's report.
if [ -f $stamp ] && [ -f $folder/$name/report.json ] && [ -f $log ] && cmp -s $current $stamp; then
  verdict=$(grep '^SIGNOFF ' $log | tail -n 1)
  echo "$name: inputs unchanged since its last finished run, which gave $verdict"
  rm -f $current
  case "$verdict" in
    "SIGNOFF PASS"* | "SIGNOFF OPEN"*) exit 0 ;;
    *) exit 1 ;;
  esac
fi
rm -f $stamp

# RUN
# Memory is sampled every 10 s over the run's whole process tree, since the
# levels are scheduled one at a time by their peak.
signoff run $config ${SIGNOFF_OPTIONS:-} > $log 2>&1 &
run=$!
peak=0
while kill -0 $run 2>/dev/null; do
  total=$(ps -eo pid=,ppid=,rss= | awk -v root=$run '
    { parent[$1] = $2; rss[$1] = $3 }
    END {
      for (pid in parent) {
        for (p = pid; p != "" && p != 1; p = parent[p]) {
          if (p == root) { sum += rss[pid]; break }
        }
      }
      print sum + 0
    }')
  [ $total -gt $peak ] && peak=$total
  sleep 10
done
wait $run
status=$?
cat $log
echo "$name: peak memory of the run $((peak / 1024)) MB"
echo "$((peak / 1024))" > $folder/$name.peak_mb

# A run that printed a verdict is finished; a stopped one runs again.
if grep -q '^SIGNOFF ' $log; then
  mv $current $stamp
else
  rm -f $current
fi
exit $status
