#!/bin/sh
# check_log.sh synth|layout LOG: fail on constraints that name nothing or could not run
kind=$1
log=$2
case $kind in
synth) pattern='\[SDC-002\]|\[SDC-006\]' ;;
layout) pattern='\[WARNING STA-[0-9]+\] .*(not found|does nothing|matches nothing)' ;;
*) echo "check_log.sh: unknown kind $kind"; exit 2 ;;
esac
if grep -E "$pattern" "$log"; then
    echo "check_log.sh: $log has constraints that matched nothing or failed"
    exit 1
fi
