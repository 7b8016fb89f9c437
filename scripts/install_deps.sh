#!/usr/bin/env bash
# Install the packages that the build and tests use
set -euo pipefail

packages="binutils-riscv64-unknown-elf rumur python3-docutils"
missing=""
for package in $packages; do
  if ! dpkg -s "$package" >/dev/null 2>&1; then
    missing="$missing $package"
  fi
done

if [ -n "$missing" ]; then
  echo "install_deps: installing$missing"
  apt-get update -qq
  DEBIAN_FRONTEND=noninteractive apt-get install -y -qq $missing
else
  echo "install_deps: all packages present"
fi

# check the tools that are not packages here
for tool in signoff openroad yosys verilator iverilog klayout; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "install_deps: required tool $tool not found on PATH" >&2
    exit 1
  fi
done
