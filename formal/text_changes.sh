# Sourced by the release comparisons. text_changes RELEASE RTL_DIR READ
# SCRATCH sets changed to the RTL files whose text, as the command READ FILE
# prints it, differs from the release's, and added to the files that the
# release lacks, and prints both lists.
text_changes() {
    changed=""
    for path in $(git ls-tree --name-only "$1" rtl/); do
        name=$(basename "$path")
        [ -f "$2/$name" ] || { echo "$name of $1 is missing"; exit 1; }
        git show "$1:$path" > "$4/release_text.v"
        $3 "$4/release_text.v" > "$4/release.v"
        $3 "$2/$name" > "$4/working.v"
        if ! cmp -s "$4/release.v" "$4/working.v"; then
            changed="$changed $name"
        fi
    done
    added=""
    for path in "$2"/*; do
        if ! git cat-file -e "$1:rtl/$(basename "$path")" 2>/dev/null; then
            added="$added $(basename "$path")"
        fi
    done
    echo "changed since $1:$changed"
    echo "added since $1:$added"
}
