#!/usr/bin/env bash
# ============================================================================
# check_tools.sh
# Checks that every tool of the integration run is installed
# ============================================================================
# Run by `make ci` before the steps. Prints the version line of each tool
# and exits 2 when a tool is not on PATH or does not print its version, so
# that a missing tool stops the run at once instead of failing each step.
#
#   signoff                            sign-off command
#   gatesyn, laypnr, poppy, eqcheck    synthesis, place and route, simulation,
#                                      equivalence
#   verilator                          bench simulator that signoff runs
#   openroad                           layout pictures
#   magick, tclsh, time, python3, make Debian packages that .ci/run installs

set -u

tools="signoff gatesyn laypnr poppy eqcheck verilator openroad magick tclsh time python3 make"
missing=""

for tool in $tools; do
  path=$(type -P "$tool")
  if [ -z "$path" ]; then
    echo "check_tools: missing $tool"
    missing="$missing $tool"
    continue
  fi
  # First line of the tool's version; tclsh has no version option.
  if [ "$tool" = tclsh ]; then
    version=$(echo 'puts "tclsh [info patchlevel]"' | timeout 60 "$path" 2>&1 | head -1)
  else
    version=$(timeout 60 "$path" --version < /dev/null 2>&1 | head -1)
  fi
  if [ -z "$version" ]; then
    echo "check_tools: $tool prints no version"
    missing="$missing $tool"
    continue
  fi
  printf "check_tools: %-10s %s\n" "$tool" "$version"
done

if [ -n "$missing" ]; then
  echo "check_tools: FAIL: not usable:$missing"
  exit 2
fi
echo "check_tools: PASS"
