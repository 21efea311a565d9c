#!/usr/bin/env bash
# Run a check on a broken input and require it to fail for the expected reason

set -uo pipefail

pattern=${1:?usage: expect_failure.sh PATTERN COMMAND...}
shift
output=$(mktemp)
trap 'rm -f "$output"' EXIT

echo "expect-failure: running $* on a broken input"
"$@" 2>&1 | tee "$output"
status=${PIPESTATUS[0]}

if [[ $status -eq 0 ]]; then
    echo "expect-failure: the check passed on a broken input"
    exit 1
fi
if ! grep -q -- "$pattern" "$output"; then
    echo "expect-failure: the check failed (exit $status) without reporting '$pattern'"
    exit 1
fi
echo "expect-failure: caught, exit $status with '$pattern' reported"
