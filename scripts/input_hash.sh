#!/bin/bash
# Hash of a build step's inputs: input_hash.sh FILE_OR_FOLDER... -- NAME=VALUE...
set -eo pipefail

files=()
folders=()
declare -A seen

# A Tcl script brings in the scripts that it sources beside itself. A source command of
# any other form stops the hash, because the file that it reads would go unnoticed.
add_file() {
  local file=$1
  local folder=.
  local line
  if [[ -n ${seen[$file]} ]]; then
    return
  fi
  seen[$file]=1
  files+=("$file")
  if [[ $file != *.tcl ]]; then
    return
  fi
  if [[ $file == */* ]]; then
    folder=${file%/*}
  fi
  while IFS= read -r line; do
    if [[ $line =~ ^[[:space:]]*source\ \[file\ join\ \[file\ dirname\ \[info\ script\]\]\ ([^][[:space:]]+)\][[:space:]]*$ ]]; then
      add_file "$folder/${BASH_REMATCH[1]}"
    else
      echo "input_hash: $file: can't follow: $line" >&2
      return 1
    fi
  done < <(grep -E '(^|[[{;])[[:space:]]*source[[:space:]]' -- "$file" || true)
}

while (($#)); do
  if [[ $1 == -- ]]; then
    shift
    break
  fi
  if [[ -d $1 ]]; then
    folders+=("$1")
  else
    add_file "$1"
  fi
  shift
done

manifest=""
if ((${#files[@]})); then
  manifest+="$(sha256sum -- "${files[@]}")"$'\n'
fi
for folder in "${folders[@]}"; do
  sum=$(cd "$folder" && find . -type f -print0 | LC_ALL=C sort -z | xargs -0 -r sha256sum | sha256sum)
  manifest+="${sum%% *}  $folder/"$'\n'
done

# Settings
for value; do
  manifest+="$value"$'\n'
done

sum=$(printf '%s' "$manifest" | sha256sum)
echo "${sum%% *}"
