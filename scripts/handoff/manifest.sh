#!/bin/sh
# Usage: manifest.sh HANDOFF_DIR STAGE
dir=$1
stage=$2
commit=$(git rev-parse HEAD)
if [ -n "$(git status --porcelain --untracked-files=no)" ]; then
  commit="$commit+modified"
fi

echo "# Views built from the $stage databases of both levels."
printf "file\tsha256\tcommit\n"
cd "$dir" && find . -type f ! -name 'MANIFEST.tsv*' | sort | while read -r file; do
  printf "%s\t%s\t%s\n" "${file#./}" "$(sha256sum "$file" | cut -d ' ' -f 1)" "$commit"
done
