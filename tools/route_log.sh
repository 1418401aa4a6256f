#!/bin/bash
# global routing of a stage, judged from the router's log: the whole route's final congestion report
# must show no overflow, and no session may end over capacity (GRT-0116, GRT-1288) or leave the
# declared tracks (GRT-9013)
status=0
for log in "$@"; do
  if [ ! -s "$log" ]; then
    echo "FAIL $log: no log"
    status=1
    continue
  fi
  sessions=$(grep -c 'LPN-0001\] global_route' "$log")
  total=$(awk '/GRT-0096\] Final congestion report/ {seen = 1} seen && /^Total/ {line = $0; seen = 0} END {print line}' "$log")
  off_track=$(grep -c 'GRT-9013' "$log")
  stopped=$(grep -c 'GRT-0116' "$log")
  left_over=$(grep -c 'GRT-1288' "$log")
  incremental=$(grep -c 'GRT-0752' "$log")
  adjusted=$(grep 'GRT-9010' "$log" | sed 's/.*INFO GRT-9010\] //' | paste -sd ';' -)
  echo "$log: $sessions global route sessions, $incremental incremental reroutes of an overflow"
  if [ -n "$total" ]; then
    echo "  whole route, final congestion: $total"
  fi
  echo "  off-track routing warnings $off_track, stops on congestion $stopped, incremental sessions left over capacity $left_over"
  if [ -n "$adjusted" ]; then
    echo "  over adjusted capacity with free tracks: $adjusted"
  fi
  if [ "$sessions" -eq 0 ]; then
    echo "FAIL $log: no global route session"
    status=1
  fi
  if [ -n "$total" ] && [ "$(echo "$total" | awk '{print $NF}')" != "0" ]; then
    echo "FAIL $log: the whole route ends with overflow"
    status=1
  fi
  if [ "$off_track" -ne 0 ] || [ "$stopped" -ne 0 ] || [ "$left_over" -ne 0 ]; then
    echo "FAIL $log: global routing left its tracks or ended over capacity"
    status=1
  fi
done
exit $status
