#!/bin/sh
# ============================================================================
# scan_logs.sh
# Lane flow logs searched for unmatched constraints
# ============================================================================

# The flow reads the SDC at every stage. A name that matches nothing there
# only warns, so the logs are searched and any such warning fails the build.
logs="$1"
if [ ! -d "$logs" ] || [ -z "$(ls "$logs"/[123]_*.log 2>/dev/null)" ]; then
  echo "scan_logs: no flow logs in $logs"
  exit 1
fi

found=$(grep -h -E "STA-0(349|35[0-9]|36[0-9]|45[0-9]|471)\]" "$logs"/[123]_*.log | sort -u)
if [ -n "$found" ]; then
  echo "$found"
  echo "scan_logs: constraints that match nothing"
  exit 1
fi
echo "scan_logs: no unmatched constraint in $(ls "$logs"/[123]_*.log | wc -l) logs"
