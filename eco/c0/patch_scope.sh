#!/bin/bash
# patch_scope.sh PATCH FOLDER FILE: PATCH, applied to a copy of FOLDER, may
# change FILE alone.
set -u
patch_file=$1
folder=$2
allowed=$3

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
mkdir -p "$work/$folder"
cp -r "$folder/." "$work/$folder/"

named=$(sed -n 's/^+++ \([^[:space:]]*\).*/\1/p' "$patch_file" | sed 's|^b/||' | sort -u)
if [ -z "$named" ]; then
    echo "FAIL patch_scope: cannot run: $patch_file names no file"
    exit 1
fi

if ! patch -p1 -s -d "$work" < "$patch_file" > "$work/patch.log" 2>&1; then
    cat "$work/patch.log"
    echo "FAIL patch_scope: cannot run: $patch_file does not apply to $folder/"
    exit 1
fi

wrong=""
for name in $named; do
    [ "$name" = "$folder/$allowed" ] || wrong="$wrong $name"
done
while IFS= read -r line; do
    case "$line" in
        "Files $folder/$allowed and "*) ;;
        "Files "*) name=${line#Files }; wrong="$wrong ${name%% and *}" ;;
        "Only in "*) where=${line#Only in }; where=${where/#$work\//}; wrong="$wrong ${where%%: *}/${where#*: }" ;;
    esac
done < <(diff -rq "$folder" "$work/$folder")
wrong=$(echo $wrong | tr " " "\n" | sort -u | tr "\n" " " | sed "s/ $//")

if ! diff -q "$folder/$allowed" "$work/$folder/$allowed" > /dev/null; then
    touched=yes
else
    touched=no
fi

if [ -n "$wrong" ]; then
    echo "FAIL patch_scope: $(echo $wrong | wc -w) other files touched: $(echo $wrong)"
    exit 1
fi
if [ "$touched" = no ]; then
    echo "FAIL patch_scope: 0 changes to $folder/$allowed"
    exit 1
fi
echo "PASS patch_scope: $patch_file changes $folder/$allowed alone ($(grep -c '^@@' "$patch_file") hunks)"
