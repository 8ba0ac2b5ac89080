#!/bin/bash
# X check on RTL with a reset taken out
#
# Usage: tests/xcheck/bad_rtl.sh

set -u
out=build/dft/bad_xcheck
rm -rf $out
mkdir -p $out
cp -r rtl $out/rtl

# drop the reset value of the sticky underrun flag
file=$out/rtl/eet_config_registers.v
sed -i '/if (!reset_n) begin/,/end else begin/{/status_underrun <= 1.b0;/d}' $file
removed=$(diff rtl/eet_config_registers.v $file | grep -c "^<")
if [ "$removed" -ne 1 ]; then
    echo "bad-xcheck: ERROR the reset of status_underrun was not found in rtl/eet_config_registers.v"
    exit 1
fi
echo "bad-xcheck: $file: reset of status_underrun removed"

# the check must fail and name the flag
tools/xcheck.sh -o $out/run top $out/rtl > $out/run.log 2>&1
status=$?
if [ $status -ne 0 ] && grep -q "status_underrun is x" $out/run.log; then
    echo "bad-xcheck: the check failed as it must ($(grep -m 1 "status_underrun is x" $out/run.log))"
    grep "^xcheck: status_underrun checked" $out/run.log
    echo "bad-xcheck: 1 of 1 broken designs failed the check"
    exit 0
fi
echo "bad-xcheck: ERROR the check exited $status without naming status_underrun (see $out/run.log)"
exit 1
