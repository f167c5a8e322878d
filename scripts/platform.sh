#!/usr/bin/env bash
# Run-time copy of the ASAP7 platform without the withdrawn register file
set -euo pipefail

withdrawn=fakeregfile_128x64
kit=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7
out=${1:-build/platform/asap7}
stamp=$out.stamp

# Content key of the kit and of this script. Dates are ignored on purpose,
# so the copy is rebuilt only when a byte of its inputs changes.
key=$(
  {
    sha256sum "$0"
    cd "$kit" && find . \( -type f -o -type l \) -print0 | sort -z | xargs -0 sha256sum
  } | sha256sum | cut -d' ' -f1
)
if [[ -d $out && -f $stamp && $(cat "$stamp") == "$key" ]]; then
  echo "platform: $out is up to date"
  exit 0
fi

mentions() {
  case $1 in
    *.gz) zgrep -qa "$withdrawn" "$1" ;;
    *) grep -qa "$withdrawn" "$1" ;;
  esac
}

work=$out.new
rm -rf "$work"
mkdir -p "$work"

# Files named after the macro are dropped. A list or setting that names it
# gets a filtered copy. Any other file that names it stops the build, because
# a cell library or layout cannot be cut by line.
removed=0
filtered=0
while IFS= read -r -d '' path; do
  relative=${path#"$kit"/}
  if [[ -d $path ]]; then
    mkdir -p "$work/$relative"
  elif [[ $(basename "$path") == *"$withdrawn"* ]]; then
    removed=$((removed + 1))
  elif mentions "$path"; then
    case $path in
      *.mk | *.cfg | *.tcl | *.json | *.lyt | *.txt | *.f)
        grep -va "$withdrawn" "$path" >"$work/$relative" || true
        filtered=$((filtered + 1))
        ;;
      *)
        echo "platform: $relative names $withdrawn and cannot be filtered by line" >&2
        exit 1
        ;;
    esac
  else
    ln -s "$path" "$work/$relative"
  fi
done < <(find "$kit" -mindepth 1 -print0 | sort -z)

# The copy must not name the macro anywhere, links followed
left=$(
  find -L "$work" -type f -print0 | while IFS= read -r -d '' path; do
    if mentions "$path"; then echo "${path#"$work"/}"; fi
  done
)
if [[ -n $left ]]; then
  echo "platform: $withdrawn is still named in:" >&2
  echo "$left" >&2
  exit 1
fi
if [[ $removed -eq 0 ]]; then
  echo "platform: no file of $withdrawn found in $kit; is this the expected kit?" >&2
  exit 1
fi

rm -rf "$out"
mv "$work" "$out"
echo "$key" >"$stamp"
echo "platform: $out built ($removed files dropped, $filtered filtered)"
