#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

# SLACK TABLE
table=$(mktemp)
trap 'rm -f "$table"' EXIT
openroad -no_init -exit scripts/rf_port_slack.tcl | tee "$table"
status=${PIPESTATUS[0]}

# VERDICT
# The slack is counted from the end of a row because the address column can hold several names. A slack
# printed as -0.0 is a violation rounded to the table's resolution, so the sign alone decides.
awk -v status="$status" '
  $1 == "lane" && $2 == "address" { header = 1; next }
  !header || $1 !~ /^[0-9]+$/ { next }
  {
    rows++
    lanes += !seen[$1]++
    if (NF < 6 || $(NF - 3) !~ /^\([0-9]+\)$/ || $(NF - 2) !~ /^-?[0-9]+\.[0-9]+$/) {
      print "rf_port_check: FAIL, lane " $1 " row cannot be parsed: " $0
      failed = 1
      next
    }
    slack = $(NF - 2)
    if (slack ~ /^-/) {
      print "rf_port_check: FAIL, lane " $1 " worst slack " slack " ps"
      failed = 1
    }
    if (worst_lane == "" || slack + 0 < worst + 0) {
      worst = slack
      worst_lane = $1
    }
  }
  END {
    if (status != 0) {
      print "rf_port_check: FAIL, rf_port_slack.tcl exited with status " status
      failed = 1
    }
    if (rows != 7 || lanes != 7) {
      print "rf_port_check: FAIL, the table has " rows + 0 " lane rows for " lanes + 0 " lanes, not 7"
      failed = 1
    }
    if (!failed) print "rf_port_check: PASS, worst slack " worst " ps (lane " worst_lane ")"
    exit failed
  }
' "$table" || exit $((status ? status : 1))
