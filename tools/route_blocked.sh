#!/usr/bin/env bash
# instances with a pin that laypnr's router found no access point for, or walled in, one a line,
# from its log
set -u
log=$1
[ -f "$log" ] || { echo "route_blocked: missing $log" >&2; exit 1; }
{
  grep -oE '(DRT-0073|DRT-0074)\] No access point for [^ ]+' "$log" | sed 's/^.*No access point for //'
  grep -E 'DRT-9911\] ' "$log" | sed 's/^[^:]*: //' | tr ', ' '\n\n'
} | grep -v '^$' | sed 's#/[^/]*$##' | sort -u
