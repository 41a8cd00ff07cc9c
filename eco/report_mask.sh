#!/bin/bash
# Run eco/report_mask.tcl until its detailed route finds an access point on every pin
#
# The router stops the session with DRT-1231 when the finished wires of a net that the change did
# not touch leave one of its pins no access point. Each such pin is added to ECO_EXTRA_PINS, whose
# nets the next attempt routes again too, at most eight times. Every attempt starts from the
# release database. Needs OPENROAD, THREADS, ECO_INPUT and ECO_BUILD.
set -u
log=$ECO_BUILD/patch.log
pins="${ECO_EXTRA_PINS:-}"
mkdir -p "$ECO_BUILD"
for attempt in 1 2 3 4 5 6 7 8; do
  echo "report_mask: attempt $attempt, extra pins:${pins:- none}"
  if ECO_EXTRA_PINS="$pins" FLOW_THREADS=$THREADS $OPENROAD -no_init -no_splash -threads "$THREADS" \
      -exit -log "$log" eco/report_mask.tcl > "$ECO_BUILD/patch_stdout.txt" 2>&1; then
    echo "report_mask: routed in $attempt attempts, extra pins:${pins:- none}"
    exit 0
  fi
  pin=$(grep -oP 'DRT-1231\] Pin \K\S+(?= does not have access point)' "$log" | tail -1)
  if [ -z "$pin" ]; then
    grep -E '^\[(ERROR|WARNING)|^Error' "$log" "$ECO_BUILD/patch_stdout.txt" | tail -20
    echo "report_mask: FAIL attempt $attempt stopped without DRT-1231"
    exit 1
  fi
  case " $pins " in
    *" $pin "*) echo "report_mask: FAIL $pin still has no access point"; exit 1 ;;
  esac
  cp "$log" "$ECO_BUILD/patch_attempt$attempt.log"
  echo "report_mask: attempt $attempt stopped on $pin (DRT-1231)"
  pins="$pins $pin"
done
echo "report_mask: FAIL no route after 8 attempts"
exit 1
