#!/usr/bin/env bash
# Tools for CI
set -eu -o pipefail

# Add the Debian packages that the image may lack
missing=""
for tool in make python3 sha256sum prlimit; do
  command -v "$tool" > /dev/null || missing="$missing $tool"
done
if [ -n "$missing" ]; then
  echo "install: missing$missing"
  apt-get update -q
  apt-get install -y -q make python3 coreutils util-linux
fi

# Check the EDA tools that the machine image provides
export PATH=$PATH:/opt/signoff/bin
for tool in signoff verilator yosys openroad sta; do
  if ! command -v "$tool" > /dev/null; then
    echo "install: $tool is not on this machine" >&2
    exit 1
  fi
done
echo "install: tools present"
