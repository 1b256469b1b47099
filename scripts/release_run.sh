#!/bin/bash
# make signoff with its start, end, exit status and the machine's peak memory in use, written to
# build/release/run.txt; the make's process id is in build/release/make.pid, so that it can be stopped alone
set -u
threads="${1:-8}"
out=build/release
mkdir -p "$out"
record="$out/run.txt"
{
  echo "commit $(git rev-parse HEAD)$(test -z "$(git status --porcelain)" || echo ' (changed files)')"
  echo "command make signoff THREADS=$threads"
  echo "start $(date -u '+%Y-%m-%d %H:%M:%S') UTC"
} > "$record"

# memory in use every 30 s, the peak kept
(
  peak=0
  while sleep 30; do
    used=$(awk '/^MemTotal:/ { total = $2 } /^MemAvailable:/ { available = $2 } END { print int((total - available) / 1024) }' /proc/meminfo)
    if [ "$used" -gt "$peak" ]; then
      peak=$used
      echo "$peak" > "$out/peak_mb"
    fi
  done
) &
sampler=$!

make signoff THREADS="$threads" > "$out/make.log" 2>&1 &
echo $! > "$out/make.pid"
wait "$(cat "$out/make.pid")"
status=$?
kill "$sampler" 2>/dev/null

{
  echo "end $(date -u '+%Y-%m-%d %H:%M:%S') UTC"
  echo "exit status $status"
  echo "peak memory in use $(cat "$out/peak_mb" 2>/dev/null || echo unknown) MB"
  grep -E '^SIGNOFF (PASS|FAIL|OPEN|PARTIAL|ERROR)' "$out/make.log" | sed -e 's/^/verdict /'
} >> "$record"
cat "$record"
exit $status
